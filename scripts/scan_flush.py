#!/usr/bin/env python3
"""Scan flush of a placed or routed netlist in Verilator: every chain must shift in the order the stitcher wrote."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_GLOB = "asap7sc7p5t_*_SS_nldm_*.lib*"
MACRO_MODELS = {"fakeregfile_128x64": PROJECT / "rtl/models/fakeregfile_128x64.sv"}
TAIL_BITS = 128


def fail(message):
    sys.exit(f"scan flush: {message}")


def run(command, log, timeout, env=None, cwd=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} failed ({result.returncode}), see {log}")


# liberty

def liberty_expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    text = re.sub(r"([\w)])\s+(?=[\w!(])", r"\1 & ", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "state": None, "icg": {}})
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        variables = [v.strip() for v in name.split(",")]
                        cell["state"] = {"kind": kind, "vars": variables}
                else:
                    attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;", line)
                    if attribute and cell is not None and stack:
                        key, value = attribute.group(1), attribute.group(2).strip('"')
                        kind, name = stack[-1]
                        if kind in ("pin", "bus") and len(stack) == 3:
                            if key in ("direction", "function", "state_function"):
                                cell["pins"][name][key] = value
                            elif key.startswith("clock_gate_") and value == "true":
                                cell["icg"][key] = name
                        elif kind in ("ff", "latch"):
                            cell["state"][key] = value
                line_braces = line.count("{") - line.count("}") - (1 if group else 0)
                while line_braces < 0 and stack:
                    if stack.pop()[0] == "cell":
                        cell = None
                    line_braces += 1
    return cells


def cell_model(name, cell):
    pins = {pin: info for pin, info in cell["pins"].items() if info.get("direction") in ("input", "output")}
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, info in pins.items():
        lines.append(f"  {info.get('direction', 'input')} {pin};")
    state = cell["state"]
    if cell["icg"]:
        clock = cell["icg"]["clock_gate_clock_pin"]
        enable = cell["icg"]["clock_gate_enable_pin"]
        test = cell["icg"]["clock_gate_test_pin"]
        out = cell["icg"]["clock_gate_out_pin"]
        lines += ["  reg IQ;", f"  always_latch if (!{clock}) IQ = {enable} | {test};",
                  f"  assign {out} = {clock} & IQ;"]
    elif state and state["kind"] == "ff":
        first, second = state["vars"]
        clear = liberty_expression(state.get("clear", "0"))
        preset = liberty_expression(state.get("preset", "0"))
        both = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var1", "L"), "1'b0")
        lines += [f"  reg {first};", f"  wire {second} = ~{first};",
                  f"  wire clocked = {liberty_expression(state['clocked_on'])};",
                  f"  wire clear = {clear};", f"  wire preset = {preset};",
                  "  always @(posedge clocked or posedge clear or posedge preset)",
                  f"    if (clear && preset) {first} <= {both};",
                  f"    else if (clear) {first} <= 1'b0;",
                  f"    else if (preset) {first} <= 1'b1;",
                  f"    else {first} <= {liberty_expression(state['next_state'])};"]
    elif state and state["kind"] == "latch":
        first, second = state["vars"]
        lines += [f"  reg {first};", f"  wire {second} = ~{first};",
                  f"  always_latch if ({liberty_expression(state['enable'])}) "
                  f"{first} = {liberty_expression(state['data_in'])};"]
    elif state:
        fail(f"no model for {name}: {state['kind']}")
    for pin, info in pins.items():
        if info.get("direction") == "output" and not cell["icg"]:
            function = info.get("function") or info.get("state_function")
            if function is None:
                fail(f"no function for {name}.{pin}")
            lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def evaluate(expression, values):
    python = liberty_expression(expression).replace("1'b0", "0").replace("1'b1", "1")
    python = re.sub(r"~", " 1 ^ ", python)
    return eval(python, {}, dict(values)) & 1


class Cell:
    """what the trace needs of a standard cell"""

    def __init__(self, name, liberty):
        self.name = name
        self.pins = {pin: info.get("direction") for pin, info in liberty["pins"].items()}
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        self.buffer = None
        self.scan = None
        self.gate = liberty["icg"]
        state = liberty["state"]
        if state is None and len(self.inputs) == 1 and len(self.outputs) == 1:
            function = liberty["pins"][self.outputs[0]].get("function", "")
            pin = self.inputs[0]
            if function.replace(" ", "") in (pin, f"({pin})"):
                self.buffer = 0
            elif function.replace(" ", "") in (f"!{pin}", f"(!{pin})"):
                self.buffer = 1
        if state and state["kind"] == "ff" and "SI" in self.pins and "SE" in self.pins:
            first, second = state["vars"]
            output = self.outputs[0]
            function = liberty["pins"][output]["function"]

            # polarity of the stage in shift, from the next-state and output functions
            def shifted(bit):
                stored = evaluate(state["next_state"], {"SI": bit, "SE": 1, "D": 1 - bit})
                return evaluate(function, {first: stored, second: 1 - stored})
            if shifted(0) == shifted(1):
                fail(f"{name} does not shift SI in scan mode")
            self.scan = {"output": output, "invert": shifted(0), "clock": "CLK"}


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []


def bits_of(module, name):
    if name in module.range:
        msb, lsb = module.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    modules = {}
    position = 0

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[value[0].lower()])
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{token}[{high}]"]
        return bits_of(module, token)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        if span:
                            module.range[tokens[position]] = span
                        if keyword != "wire":
                            module.direction[tokens[position]] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = expression(module)
                position += 1
                right = expression(module)
                position += 1
                module.assigns += list(zip(left, right))
            else:
                cell, name = tokens[position], tokens[position + 1]
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        pins[pin] = expression(module) if tokens[position] != ")" else []
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances.append((cell, name, pins))
        modules[module.name] = module
        position += 1
    return text, modules


class Design:
    """one module's connectivity, with its buffers, scan flops and submodules"""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.loads = {}
        self.driver = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                direction = self.pin_direction(cell, pin)
                for offset, bit in enumerate(bits):
                    bit = self.find(bit)
                    if direction == "input":
                        self.loads.setdefault(bit, []).append((index, pin, offset))
                    elif direction == "output":
                        self.driver[bit] = (index, pin, offset)
        self.outputs = {}
        for port in module.ports:
            for bit in bits_of(module, port):
                if module.direction.get(port) == "output":
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def pin_direction(self, cell, pin):
        if cell in self.cells:
            return self.cells[cell].pins.get(pin)
        if cell in self.modules:
            return self.modules[cell].direction.get(pin.split("[")[0])
        return None

    def bit_index(self, cell, pin, offset):
        return bits_of(self.modules[cell], pin)[offset] if "[" not in pin else pin

    def follow(self, bit, parity, seen):
        """scan inputs, submodule pins and output ports that a net reaches through buffers"""
        bit = self.find(bit)
        if bit in seen:
            return []
        seen.add(bit)
        ends = [("port", port, parity) for port in self.outputs.get(bit, []) if port.startswith("scan_out[")]
        for index, pin, offset in self.loads.get(bit, []):
            cell, name, pins = self.module.instances[index]
            if cell in self.cells:
                kind = self.cells[cell]
                if kind.scan and pin == "SI":
                    ends.append(("flop", index, parity))
                elif kind.buffer is not None:
                    for out in pins.get(kind.outputs[0], []):
                        ends += self.follow(out, parity ^ kind.buffer, seen)
            elif cell in self.modules:
                # a partition continues a chain only through its scan inputs; its other pins are functional loads
                block_bit = self.bit_index(cell, pin, offset)
                if block_bit.startswith("scan_in["):
                    ends.append(("block", (index, block_bit), parity))
        return ends

    def clock_of(self, bit):
        """the input port that clocks a pin, through buffers, inverters and clock gates"""
        parity = 0
        for _ in range(200):
            bit = self.find(bit)
            port = bit.split("[")[0]
            if self.module.direction.get(port) == "input":
                return bit, parity
            if bit not in self.driver:
                return None, parity
            index, pin, offset = self.driver[bit]
            cell, name, pins = self.module.instances[index]
            kind = self.cells.get(cell)
            if kind and kind.buffer is not None:
                parity ^= kind.buffer
                bit = pins[kind.inputs[0]][0]
            elif kind and kind.gate:
                bit = pins[kind.gate["clock_gate_clock_pin"]][0]
            else:
                return None, parity
        return None, parity


def connection(pins, module, bit):
    """the net on one bit of a submodule's port, whether the pin is written whole or by bit"""
    if bit in pins:
        return pins[bit][0] if pins[bit] else None
    port = bit.split("[")[0]
    bits = bits_of(module, port)
    if port not in pins or bit not in bits or len(pins[port]) != len(bits):
        return None
    return pins[port][bits.index(bit)]


def trace_chain(designs, design, start, path, chain_memo):
    """stages from a net to an output port: (instance path, link parity), and the port reached"""
    stages = []
    bit = start
    parity = 0
    seen = set()
    while True:
        ends = design.follow(bit, parity, seen)
        if len(ends) != 1:
            reached = ", ".join(f"{kind} {design.module.instances[where][1] if kind == 'flop' else where}"
                                for kind, where, _ in ends) or "nothing"
            return stages, None, f"net {bit} in {design.module.name} reaches {reached}"
        kind, where, parity = ends[0]
        if kind == "port":
            return stages, (where, parity), None
        if kind == "flop":
            cell, name, pins = design.module.instances[where]
            stages.append((path + [name], parity, design, where))
            output = design.cells[cell].scan["output"]
            if not pins.get(output):
                return stages, None, f"{name} has no {output} net"
            bit = pins[output][0]
            parity = 0
            seen = set()
            continue
        index, port_bit = where
        cell, name, pins = design.module.instances[index]
        key = (cell, port_bit)
        if key not in chain_memo:
            sub = designs[cell]
            chain_memo[key] = trace_chain(designs, sub, port_bit, [], chain_memo)
        sub_stages, end, error = chain_memo[key]
        if error:
            return stages, None, f"in {name}: {error}"
        stages += [([name] + sub_path, sub_parity if i else sub_parity ^ parity, sub_design, sub_index)
                   for i, (sub_path, sub_parity, sub_design, sub_index) in enumerate(sub_stages)]
        out_port, out_parity = end
        bit = connection(pins, designs[cell].module, out_port)
        if bit is None:
            return stages, None, f"{name}.{out_port} is not connected"
        parity = out_parity if sub_stages else out_parity ^ parity
        seen = set()


def clock_of_stage(designs, top, stage):
    path, parity, design, index = stage
    cell, name, pins = design.module.instances[index]
    bit, inverted = design.clock_of(pins["CLK"][0])
    if bit is None:
        return None
    # climb out of submodules through the instance's connection
    for depth in range(len(path) - 2, -1, -1):
        parent = top
        for step in path[:depth]:
            parent = designs[[c for c, n, p in parent.module.instances if n == step][0]]
        cell, name, pins = [entry for entry in parent.module.instances if entry[1] == path[depth]][0]
        bit = connection(pins, designs[cell].module, bit)
        if bit is None:
            return None
        bit, more = parent.clock_of(bit)
        if bit is None:
            return None
        inverted ^= more
    return bit + (" inverted" if inverted else "")


def read_chain_file(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            _, number, clock, length = line.split()
            current = chains.setdefault(int(number), {"clock": clock, "flops": [], "length": int(length)})
        elif line.strip():
            if current is None:
                fail(f"{path}: flop before any chain line")
            current["flops"].append(line.strip().replace("\\", ""))
    return chains


def corrupt(text, modules, design, chains, mode):
    """a copy of the netlist with one chain broken: two neighbours swapped, or one link cut"""
    members = chains[min(chains)]["flops"]
    middle = len(members) // 2
    instances = {name: pins for cell, name, pins in modules[design].instances}

    def statement(name):
        escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
        start = text.index(escaped)
        return start, text.index(";", start)

    def rewire(text, name, net):
        start, end = statement(name)
        body = re.sub(r"\.SI\([^)]*\)", f".SI({net})", text[start:end])
        return text[:start] + body + text[end:]

    def net_name(bit):
        return bit if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", bit) else "\\" + bit + " "

    first, second, third = members[middle - 1], members[middle], members[middle + 1]
    if mode == "cut":
        return rewire(text, second, "1'b0"), f"{second}.SI tied low"
    before = instances[first]["SI"][0]
    after_first = instances[first]["QN"][0]
    after_second = instances[second]["QN"][0]
    text = rewire(text, first, net_name(after_second))
    text = rewire(text, second, net_name(before))
    text = rewire(text, third, net_name(after_first))
    return text, f"{first} and {second} exchanged"


def config_chains(config):
    text = Path(config).read_text()
    match = re.search(r"ATHI_SCAN_CHAINS\s*=\s*(.*)", text)
    if not match:
        fail(f"no ATHI_SCAN_CHAINS in {config}")
    chains = {}
    for clock, numbers in re.findall(r"\{(\w+)\s+\{?([\d\s]+)\}?\}", match.group(1)):
        for number in numbers.split():
            chains[int(number)] = clock
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="a .odb or a Verilog netlist of the level")
    parser.add_argument("--design", required=True, choices=["athi_port", "athi_ll"])
    parser.add_argument("--work", required=True, help="folder for the netlist, testbench and logs")
    parser.add_argument("--chains", help="the stitcher's scan_chains.txt (default: beside the netlist)")
    parser.add_argument("--partition", help="the partition's .odb or netlist, simulated in place at the top")
    parser.add_argument("--partition-chains", help="the partition's scan_chains.txt (default: beside it)")
    parser.add_argument("--corrupt", choices=["swap", "cut"], help="flush a broken copy, which must fail")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # netlists, written from the databases without fill and taps
    def netlist_of(source, name):
        source = Path(source)
        if not source.is_file():
            fail(f"no file {source}")
        if source.suffix != ".odb":
            return source
        target = work / f"{name}.v"
        env = dict(os.environ, FLUSH_ODB=str(source), FLUSH_NETLIST=str(target))
        run(["openroad", "-exit", "-no_init", "-no_splash", str(PROJECT / "scripts/scan_flush.tcl")],
            work / f"{name}_netlist.log", 1800, env)
        return target

    netlist = netlist_of(args.netlist, args.design)
    chain_file = Path(args.chains or Path(args.netlist).parent / "scan_chains.txt")
    if not chain_file.is_file():
        fail(f"no chain file {chain_file}")
    reference = read_chain_file(chain_file)
    expected_clock = config_chains(PROJECT / f"flow/{args.design}/config.mk")

    sources = [netlist]
    text, modules = read_netlist(netlist)
    if args.design not in modules:
        fail(f"no module {args.design} in {netlist}")
    block_reference = {}
    if args.design == "athi_ll":
        if not args.partition:
            fail("the top needs --partition, whose chains it carries")
        partition_netlist = netlist_of(args.partition, "athi_port")
        partition_chain_file = Path(args.partition_chains or Path(args.partition).parent / "scan_chains.txt")
        if not partition_chain_file.is_file():
            fail(f"no chain file {partition_chain_file}")
        block_reference = read_chain_file(partition_chain_file)
        partition_text, partition_modules = read_netlist(partition_netlist)
        modules.update(partition_modules)
        sources.append(partition_netlist)
        block_clock = config_chains(PROJECT / "flow/athi_port/config.mk")

    if args.corrupt:
        text, damage = corrupt(text, modules, args.design, reference, args.corrupt)
        netlist = work / f"{args.design}_{args.corrupt}.v"
        netlist.write_text(text)
        sources[0] = netlist
        text, modules_corrupt = read_netlist(netlist)
        modules[args.design] = modules_corrupt[args.design]
        print(f"scan flush: test copy {netlist.name}, {damage}")

    # cell models from the kit's Liberty, for the cells in use
    used = {cell for module in modules.values() for cell, name, pins in module.instances}
    missing = used - set(modules) - set(MACRO_MODELS)
    liberty = read_liberty(sorted((FLOW_HOME / "platforms/asap7/lib/NLDM").glob(LIBERTY_GLOB)))
    unknown = sorted(missing - set(liberty))
    if unknown:
        fail(f"no Liberty for {' '.join(unknown)}")
    models = work / "cells.v"
    models.write_text("\n\n".join(cell_model(name, liberty[name]) for name in sorted(missing)) + "\n")
    cells = {name: Cell(name, liberty[name]) for name in missing}
    designs = {name: Design(module, cells, modules) for name, module in modules.items()}
    top = designs[args.design]

    # chains as the netlist connects them
    errors = []
    expected = {}
    if args.design == "athi_ll":
        for number, entry in block_reference.items():
            for port in range(8):
                expected[8 * port + number] = {"flops": [f"u_port{port}/{flop}" for flop in entry["flops"]],
                                               "clock": None, "block_clock": block_clock.get(number)}
    for number, entry in reference.items():
        expected[number] = {"flops": entry["flops"], "clock": entry["clock"]}
    width = top.module.range.get("scan_in", (0, 0))[0] + 1
    chain_memo = {}
    traced = {}
    for number in range(width):
        stages, end, error = trace_chain(designs, top, f"scan_in[{number}]", [], chain_memo)
        if error:
            errors.append(f"chain {number}: broken after {len(stages)} flops: {error}")
            continue
        if end[0] != f"scan_out[{number}]":
            errors.append(f"chain {number}: reaches {end[0]}")
            continue
        names = ["/".join(path) for path, parity, design, index in stages]
        clocks = sorted({clock_of_stage(designs, top, stage) or "unknown" for stage in stages})
        traced[number] = {"stages": stages, "names": names, "out_parity": end[1], "clocks": clocks}

        # against the stitcher's list and the configured clock
        want = expected.get(number)
        if want is None:
            errors.append(f"chain {number}: not in any chain file")
        elif [name.replace("\\", "") for name in names] != want["flops"]:
            got = [name.replace("\\", "") for name in names]
            first = next((i for i, (a, b) in enumerate(zip(got, want["flops"])) if a != b), min(len(got), len(want["flops"])))
            errors.append(f"chain {number}: order differs from the chain file at position {first} "
                          f"({len(got)} flops in the netlist, {len(want['flops'])} listed)")
        if len(clocks) != 1 or clocks[0] == "unknown":
            errors.append(f"chain {number}: clocked by {', '.join(clocks)}")
        elif want and want["clock"] and clocks[0] != want["clock"]:
            errors.append(f"chain {number}: clocked by {clocks[0]}, configured {want['clock']}")
        elif number < 64 and args.design == "athi_ll":
            block = want["block_clock"] if want else None
            name = block if block == "core_clk" else f"p{number // 8}_{block}"
            if clocks[0] != name:
                errors.append(f"chain {number}: clocked by {clocks[0]}, configured {name}")
        if args.design == "athi_port" and expected_clock.get(number) and clocks[0] != expected_clock[number]:
            errors.append(f"chain {number}: clocked by {clocks[0]}, configured {expected_clock[number]}")

    for error in errors:
        print(f"scan flush: {error}")
    if not traced:
        fail("no chain could be traced")
    reported = len(errors)

    # shift schedule: one clock at a time, each of its chains loaded twice and read back after each load
    # The second load is the first with every other bit inverted, so a flop displaced by one position
    # reads wrong after exactly one of the two loads, whatever the random bits.
    generator = random.Random(1)
    groups = {}
    for number, chain in traced.items():
        clock = chain["clocks"][0]
        if len(chain["clocks"]) == 1 and top.module.direction.get(clock) == "input":
            groups.setdefault(clock, []).append(number)
    clock_ports = sorted(groups)
    schedule = []
    cycle = 0
    for clock in clock_ports:
        numbers = groups[clock]
        load = max(len(traced[n]["stages"]) for n in numbers) + TAIL_BITS
        length = 2 * load
        patterns = {}
        for n in range(width):
            bits = [generator.randint(0, 1) for _ in range(load)]
            patterns[n] = bits + [bit ^ (t & 1) for t, bit in enumerate(bits)]
        schedule.append((clock, numbers, length, patterns, cycle))
        cycle += length
    total = cycle

    pattern_lines = []
    pulse_lines = []
    for clock, numbers, length, patterns, first in schedule:
        for t in range(length):
            pattern_lines.append("".join(str(patterns[n][t]) for n in reversed(range(width))))
            pulse_lines.append(f"{clock_ports.index(clock):02x}")
    (work / "pattern.mem").write_text("\n".join(pattern_lines) + "\n")
    (work / "pulse.mem").write_text("\n".join(pulse_lines) + "\n")

    # testbench: shift, sample scan_out before each edge, read every flop back at the end of its group
    def declaration(kind, port):
        span = top.module.range.get(port)
        return f"  {kind} {f'[{span[0]}:{span[1]}] ' if span else ''}{port};"

    inputs = [port for port in top.module.ports if top.module.direction.get(port) == "input"]
    outputs = [port for port in top.module.ports if top.module.direction.get(port) == "output"]
    lines = ["`timescale 1ns/1ps", "module flush_tb;"]
    lines += [declaration("reg", port) for port in inputs]
    lines += [declaration("wire", port) for port in outputs]
    lines += [f"  reg [{width - 1}:0] pattern [0:{total - 1}];",
              f"  reg [7:0] pulse [0:{total - 1}];",
              "  integer cycle, out, peek;", "",
              f"  {args.design} dut ({', '.join(f'.{port}({port})' for port in top.module.ports)});", ""]
    lines += ["  task automatic dump(input integer last);", "    case (last)"]
    for clock, numbers, length, patterns, first in schedule:
        lines.append(f"      {first + length // 2 - 1}, {first + length - 1}: begin")
        for number in numbers:
            for path, parity, design, index in traced[number]["stages"]:
                cell = design.module.instances[index][0]
                output = design.cells[cell].scan["output"]
                hierarchy = ".".join("\\" + step + " " for step in path)
                lines.append(f"        $fwrite(peek, \"%b\", dut.{hierarchy}.{output});")
            lines.append(f"        $fwrite(peek, \"\\n\");")
        lines.append("      end")
    lines += ["      default: ;", "    endcase", "  endtask", ""]
    lines += ["  initial begin",
              "    $readmemb(\"pattern.mem\", pattern);",
              "    $readmemh(\"pulse.mem\", pulse);",
              "    out = $fopen(\"scan_out.txt\", \"w\");",
              "    peek = $fopen(\"peek.txt\", \"w\");"]
    for port in inputs:
        value = "1'b1" if port in ("scan_en", "test_mode") or re.search(r"rst_n\d?$", port) else "'0"
        lines.append(f"    {port} = {value};")
    lines += ["    #10;",
              f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              "      #1 $fwrite(out, \"%b\\n\", scan_out);"]
    lines += [f"      if (pulse[cycle] == {index}) {clock} = 1'b1;" for index, clock in enumerate(clock_ports)]
    lines.append("      #1;")
    lines += [f"      {clock} = 1'b0;" for clock in clock_ports]
    lines += ["      #1 dump(cycle);", "    end",
              "    $fclose(out);", "    $fclose(peek);", "    $finish;", "  end", "endmodule"]
    (work / "flush_tb.sv").write_text("\n".join(lines) + "\n")

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "flush_tb", "-Mdir", str(work / "obj"), "-o", "Vflush", "-j", str(args.jobs),
               "-CFLAGS", "-O1", "--x-initial", "unique",
               str(work / "flush_tb.sv"), str(models)] + [str(path) for path in MACRO_MODELS.values()] + \
              [str(source) for source in sources]
    run(command, work / "verilator.log", 3600)
    for path in ("scan_out.txt", "peek.txt"):
        (work / path).unlink(missing_ok=True)
    run([str(work / "obj/Vflush")], work / "simulation.log", 3600, cwd=work)

    # results against the netlist's own chains
    for path in ("scan_out.txt", "peek.txt"):
        if not (work / path).is_file():
            fail(f"the simulation wrote no {path}")
    outputs_seen = [line.strip() for line in (work / "scan_out.txt").read_text().splitlines()]
    peeks = (work / "peek.txt").read_text().splitlines()
    if len(outputs_seen) != total:
        fail(f"scan_out.txt has {len(outputs_seen)} of {total} cycles")
    start = 0
    peek_line = 0
    report = {}
    for clock, numbers, length, patterns, first in schedule:
        for number in numbers:
            chain = traced[number]
            stages = chain["stages"]
            stage_count = len(stages)
            prefix = []
            running = 0
            for path, parity, design, index in stages:
                running ^= parity ^ design.cells[design.module.instances[index][0]].scan["invert"]
                prefix.append(running)
            total_parity = running ^ chain["out_parity"]
            pattern = patterns[number]
            seen = [int(outputs_seen[start + t][width - 1 - number]) for t in range(length)]
            expected_out = [pattern[t - stage_count] ^ total_parity for t in range(stage_count, length)]
            shift_ok = seen[stage_count:] == expected_out

            # measured length: the lag at which the output repeats the input
            measured = None
            for lag in range(0, length - TAIL_BITS // 2):
                for polarity in (0, 1):
                    if all(seen[t] == pattern[t - lag] ^ polarity for t in range(lag, length)):
                        measured = (lag, polarity)
                        break
                if measured:
                    break

            # every flop holds the bit its listed position predicts, after each load
            want = expected[number]["flops"] if number in expected else chain["names"]
            position = {name.replace("\\", ""): i for i, name in enumerate(want)}
            wrong = []
            for dump, loaded in ((0, length // 2), (1, length)):
                line = peek_line + dump * len(numbers) + numbers.index(number)
                values = peeks[line].strip() if line < len(peeks) else ""
                if len(values) != stage_count:
                    break
                for (path, parity, design, index), value in zip(stages, values):
                    name = "/".join(path).replace("\\", "")
                    i = position.get(name)
                    if i is None or i >= len(prefix) or value not in "01" or \
                            int(value) != pattern[loaded - 1 - i] ^ prefix[i]:
                        wrong.append(name)
            wrong = sorted(set(wrong), key=wrong.index)
            report[number] = (clock, stage_count, measured, shift_ok, len(wrong))
            if not shift_ok:
                got = f"{measured[0]} stages" if measured else "no steady shift"
                errors.append(f"chain {number}: flush shows {got}, the netlist has {stage_count}")
            if len(values) != stage_count:
                errors.append(f"chain {number}: {len(values)} flops read back, {stage_count} expected")
            elif wrong:
                errors.append(f"chain {number}: {len(wrong)} flops hold another position's bit, "
                              f"first {wrong[0]}")
        start += length
        peek_line += 2 * len(numbers)

    print(f"{'chain':>5}  {'clock':<14} {'flops':>6} {'flush':>6}  result")
    for number in range(width):
        if number in report:
            clock, stage_count, measured, shift_ok, wrong = report[number]
            flushed = measured[0] if measured else "-"
            result = "ok" if shift_ok and not wrong else "FAIL"
            print(f"{number:>5}  {clock:<14} {stage_count:>6} {flushed!s:>6}  {result}")
        else:
            print(f"{number:>5}  {'-':<14} {'-':>6} {'-':>6}  FAIL")
    for error in errors[reported:]:
        print(f"scan flush: {error}")
    flops = sum(len(chain["stages"]) for chain in traced.values())
    verdict = "FAIL" if errors else "PASS"
    print(f"scan flush {args.design}: {len(traced)} of {width} chains, {flops} flops, {total} shift cycles: {verdict}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
