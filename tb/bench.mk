# lane clock tolerance runs of the testbench (test ppm_all), outside sign-off's twelve short runs
BENCH_PPM_DIR  ?= $(PROJECT_DIR)/build/bench_ppm
BENCH_PPM_SEED ?= 1
BENCH_PPM_BIN  := $(BENCH_PPM_DIR)/obj/bench
BENCH_PPM_DOC  := $(PROJECT_DIR)/doc/handover/lane_clock_tolerance.rst
bench_ppm_sources := $(PROJECT_DIR)/designs/athi_ll.json $(wildcard $(PROJECT_DIR)/rtl/*/*.sv) \
	$(wildcard $(PROJECT_DIR)/model/*.sv) $(wildcard $(PROJECT_DIR)/tb/*.sv) $(PROJECT_DIR)/tests/cases/icg_model.sv

.PHONY: bench-ppm bench-ppm-short bench-ppm-case

# the design's and the bench's files as sign-off reads them, with the SRAM and clock gate models. Small functions
# in six groups keep the build near two minutes on two threads. The build schedules no #0, which makes it faster
# but aborts any test that waits #0, so it serves ppm_all alone.
$(BENCH_PPM_BIN): $(bench_ppm_sources)
	mkdir -p $(BENCH_PPM_DIR)
	cd $(PROJECT_DIR) && verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--no-sched-zero-delay --output-split-cfuncs 1000 --output-groups 6 \
		-MAKEFLAGS "OPT_FAST=-Og OPT_GLOBAL=-O1" --top-module athi_tb -Mdir $(BENCH_PPM_DIR)/obj -o bench \
		rtl/models/fakeregfile_128x64.sv tests/cases/icg_model.sv \
		$$(python3 -c 'import json; d = json.load(open("designs/athi_ll.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
		> $(BENCH_PPM_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_PPM_DIR)/build.log; exit 1; }

# one run into $(1).log: the commit and the files that differ from it, the bench's output, its exit code and time
bench_ppm_run = cd $(PROJECT_DIR) && mkdir -p $(BENCH_PPM_DIR) && \
	{ echo "commit $$(git rev-parse --short HEAD)"; \
	  echo "changed $$(git status --porcelain -- rtl model tb designs | cut -c4- | tr '\n' ' ')"; \
	  echo "plusargs $(2)"; } > $(BENCH_PPM_DIR)/$(1).log && \
	start=$$(date +%s) && \
	{ $(BENCH_PPM_BIN) $(2) >> $(BENCH_PPM_DIR)/$(1).log 2>&1; status=$$?; } ; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(BENCH_PPM_DIR)/$(1).log

bench_ppm_passed = grep -qx 'BENCH PASS' $(BENCH_PPM_DIR)/$(1).log && ! grep -q '^BENCH FAIL' $(BENCH_PPM_DIR)/$(1).log \
	&& grep -q '^exit 0 ' $(BENCH_PPM_DIR)/$(1).log

# every lane absorbs ten slips, about 130 us of simulated time; the hand-over report is written from the log
bench-ppm: export BENCH_PPM_REPORT = $(bench_ppm_report)
bench-ppm: $(BENCH_PPM_BIN)
	$(call bench_ppm_run,ppm_all,+test=ppm_all +seed=$(BENCH_PPM_SEED) +slips=10)
	grep -E '^(lane|slips|flits|BENCH|exit)' $(BENCH_PPM_DIR)/ppm_all.log
	mkdir -p $(dir $(BENCH_PPM_DOC))
	python3 -c "$$BENCH_PPM_REPORT" $(BENCH_PPM_DIR)/ppm_all.log $(BENCH_PPM_DOC)
	$(call bench_ppm_passed,ppm_all)

# the same draw with two slips a lane, for CI
bench-ppm-short: $(BENCH_PPM_BIN)
	$(call bench_ppm_run,ppm_short,+test=ppm_all +seed=$(BENCH_PPM_SEED) +slips=2)
	grep -E '^(slips|flits|BENCH|exit)' $(BENCH_PPM_DIR)/ppm_short.log
	$(call bench_ppm_passed,ppm_short)

# must fail: traffic stops long before any lane can absorb ten slips
bench-ppm-case: $(BENCH_PPM_BIN)
	$(call bench_ppm_run,ppm_case,$$(cat tests/cases/ppm_all_short_run.plusargs))
	grep -E '^(slips|BENCH|exit)' $(BENCH_PPM_DIR)/ppm_case.log
	grep -q '^exit 0 ' $(BENCH_PPM_DIR)/ppm_case.log
	grep -q '^BENCH FAIL' $(BENCH_PPM_DIR)/ppm_case.log
	grep -q 'fewer than the 10 asked for' $(BENCH_PPM_DIR)/ppm_case.log

# the hand-over report from the log of bench-ppm; a log without the lane table, the flit count or a verdict writes
# nothing and fails
define bench_ppm_report
import re
import sys
import textwrap

log_path, doc_path = sys.argv[1], sys.argv[2]
lines = open(log_path).read().splitlines()


def find(pattern):
    for line in lines:
        match = re.match(pattern, line)
        if match:
            return match
    sys.exit("%s: no line matches %s" % (log_path, pattern))


def number(value):
    return "{:,}".format(int(value))


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


commit = find(r"commit (\S+)").group(1)
changed = find(r"changed ?(.*)").group(1).split()
plusargs = find(r"plusargs (.*)").group(1)
setup = find(r"[\d.]+ ns: ppm_all: seed (\d+), (\d+) slips asked per lane, .*far ends at (\d+) and mesh at (\d+) per mille")
stopped = find(r"([\d.]+) ns: ppm_all: traffic stopped")
lane_pattern = (r"lane (\d) (\d): ppm ([+-][\d.]+), skew ([\d.]+) words, slips (\d+) "
                r"\(inserted (\d+), deleted (\d+), ([\d.]+) from the clocks\)")
lanes = [match for match in (re.match(lane_pattern, line) for line in lines) if match]
if len(lanes) != 32:
    sys.exit("%s: %d lane lines, expected 32" % (log_path, len(lanes)))
slips = find(r"slips per lane: min (\d+), max (\d+), asked (\d+)")
flits = find(r"flits checked (\d+) \((\d+) offers withdrawn by the mesh before transfer, (\d+) lost\)")
finish = find(r"exit (\d+) after (\d+) s")
verdicts = [line for line in lines if line == "BENCH PASS" or line.startswith("BENCH FAIL")]
if not verdicts:
    sys.exit("%s: no verdict" % log_path)
failures = [line for line in lines if re.match(r"BENCH FAIL [\d.]+ ns: ", line)]
passed = verdicts[-1] == "BENCH PASS" and not failures and finish.group(1) == "0"

result = [
    ["verdict", verdicts[-1] if passed else "BENCH FAIL"],
    ["seed", setup.group(1)],
    ["commit", commit],
    ["slips asked per lane", setup.group(2)],
    ["slips per lane", "%s to %s" % (slips.group(1), slips.group(2))],
    ["flits checked", number(flits.group(1))],
    ["traffic", "%.1f us of simulated time" % (float(stopped.group(1)) / 1000.0)],
    ["run time", "%s s on one thread" % finish.group(2)],
]
if changed:
    result_notes = [textwrap.fill("The run was made on a working tree in which %s differed from that commit."
                                  % ", ".join(changed), 115), ""]
else:
    result_notes = []
if passed:
    outcome = textwrap.fill("Every flit that entered the block arrived once, unchanged and in order, and every lane absorbed at "
               "least %s slips. No port lost lane lock: the block sent no retrain flag and no nak, no flit was "
               "replayed, and every port ended with ``ERRORS`` at zero and ``STATUS`` showing the link up and the "
               "lanes locked." % setup.group(2), 115)
else:
    outcome = "The run failed. The testbench reported:\n\n" + "\n".join("- ``%s``" % line for line in failures[:8])

lane_rows = []
for lane in lanes:
    lane_rows.append([lane.group(1), lane.group(2), lane.group(3), lane.group(4), lane.group(5), lane.group(6),
                      lane.group(7)])

text = [
    ".. Written by make bench-ppm from the log of its run. Run the target again rather than editing this file.",
    "",
    "Lane clock tolerance",
    "====================",
    "",
    "Each port receives its four lanes on clocks that the PHY recovers separately, at 800 MHz +-200 ppm and",
    "asynchronous to each other. The receiver drops IDLE on every lane, so the PHY absorbs a clock slip by",
    "inserting or dropping an IDLE on one lane alone, and it aligns the lanes on ALIGN within a deskew range of",
    "``EB_DEPTH`` - 4, which is 8 lane words (interface manual, section \"Lanes\"). This run holds all 32 receive",
    "lanes of the block to that tolerance at once, with skew across the deskew range, and checks every flit end to",
    "end.",
    "",
    "Result",
    "------",
    "",
] + table(["figure", "value"], result) + [""] + result_notes + [
    outcome,
    "",
    "Set-up",
    "------",
    "",
    "The run is the testbench's ``ppm_all`` test, built with Verilator and run by ``make bench-ppm`` with",
    "``%s``." % plusargs,
    "",
    "Every far-end transmitter runs at exactly 800 MHz. Each lane clock runs at a frequency of its own, drawn from",
    "the seed: one lane of each port at +200 ppm, one at -200 ppm, and the other two at 100 to 200 ppm above or",
    "below. A lane nearer to 800 MHz is not drawn, because it would slip less than once in 12.5 us. The phases of",
    "the lane clocks are random. The far-end and transmit clocks of all ports share one random phase, which saves",
    "simulation time and leaves the receive lanes as they are.",
    "",
    "The far end fills every transmit slot and leaves the slot after each ALIGN empty, so every lane carries an IDLE",
    "at least once in 256 slots. The PHY model passes each lane's words to the block on that lane's clock. A lane",
    "faster than the far end finds no word due from time to time and inserts an IDLE. A slower lane falls one word",
    "behind and drops the next IDLE at the head of its queue. Each insertion or drop is one slip. The testbench counts",
    "them per lane and fails a lane whose net count strays by more than two from what its clock and the far clock",
    "predict.",
    "",
    "Each lane is delayed by a skew drawn from the seed in lane words: one lane of each port by none, one by 7, and",
    "the other two by amounts in between. The lane clock phases add up to one word more, so the total skew reaches",
    "the deskew range of 8 words, which includes the phase.",
    "",
    "Every far end sends flits that the block forwards to the next port and flits for its ejection queue, and the",
    "mesh injects flits for every port. The rates keep the scoreboard within its size for the length of the run:",
    "the far ends send a new flit in %s per mille of their slots and the mesh offers one in %s per mille of the"
    % (setup.group(3), setup.group(4)),
    "core cycles. The scoreboard checks the content and the output of every flit and the order rule of the interface",
    "manual (section \"Routing\"). Traffic stops once every lane has absorbed the slips asked for, and the block then",
    "drains.",
    "",
    "Lanes",
    "-----",
    "",
    "Skew is the delay drawn for the lane, without the clock phase. A lane at a positive ppm inserts IDLE, and one at",
    "a negative ppm drops it.",
    "",
] + table(["port", "lane", "ppm", "skew (words)", "slips", "IDLE inserted", "IDLE dropped"], lane_rows) + [
    "",
    "What the run leaves out",
    "-----------------------",
    "",
    "The simulation is of the RTL without delays. The pointer crossings into ``core_clk`` take no time, so at the",
    "full deskew range the run keeps the 0.8 ns that the specification allows for the crossing delay as extra margin.",
    "The block's transmit lanes run at exactly 800 MHz, and the far end receives them on the block's transmit clock.",
    "``make bench-ppm-short`` repeats the run with two slips per lane for CI, and ``make bench-ppm-case`` stops the",
    "traffic at 20 us, too early for ten slips, and requires the run to fail on its slip count.",
    "",
]
open(doc_path, "w").write("\n".join(text))
endef
