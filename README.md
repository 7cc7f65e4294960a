# Athi-LL

Athi-LL is the SMP link layer of an eight-socket server processor. It joins the
socket's coherent mesh to eight link ports, each meeting a PHY over four 32-bit
lanes at 800 MHz, and forwards flits from one link to another without the mesh
(route-through). It is built in ASAP7 for a 1.0 GHz core clock as eight copies
of one hardened partition (`athi_port`) and a top (`athi_ll`) that holds the
crossbar, its allocator, the mesh queues and the register port: about 210,000
cells and 40 SRAM macros.

![athi_ll routed (first pass), the eight partitions and the band](runs/pictures/athi_ll_route.png)

![athi_port routed after its ECO (second pass)](runs/pictures/athi_port_route_2.png)

The design is **not signed off**. This version holds the specification, the
protocol models, the full RTL with its testbench at 100% line and branch
coverage, and routed passes of both levels to GDS with `signoff` run on each
in both modes at every corner (`runs/signoff_1.rst`, `runs/signoff_2.rst`).
Neither level's routing is finished: the router was stopped after its second
pass in the partition and its first at the top, since each pass takes 25 to
47 minutes in the partition and 70 to 90 at the top, so both GDS files carry
shorts and spacing errors. The partition now runs a routed-database ECO
(`flow/route_eco.tcl`: port buffers, slew splits, then routing again) and
fills the register files' strips, which closed its well taps, port buffers
and scan-input hold. The open items below and in `signoff/pending` list
every failing check with its figure. RTL freeze is declared (see below).
The figures below come from the runs named; the run records say which
commit each ran on.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| link throughput (`bench_port_flits_per_kcycle`) | at least 780 | 790 | bench `+test=workload` |
| pass-through latency (`bench_passthrough_ns`) | at most 26 ns | 21.5 ns | bench `+test=latency` |
| single pool at link rate (R1) | 797 | 796.7 | bench `+test=single_pool` |
| local share at RATIO 1:1 and 3:1 | within 5% | 0.501 and 0.748 | bench `+test=ratio` |
| coverage, lines and branches | 90% at each level | 100% and 100% at both levels | `runs/mutants_3.rst` |
| mutants caught, all and control | 26 of 30, 14 of 20 | partition 26 and 20, top 27 and 18 | `runs/mutants_3.rst` |
| partition cells at first synthesis | 24,000 (estimate) | 24,081 (`EB_DEPTH` 12) | `runs/athi_port_synth_1.rst` |
| top's own cells at synthesis | 36,000 planned (bar 54,000) | 47,545 | top synthesis, commit "Allocator: first-round grants made in the first stage" |
| partition slack after clock tree, core_clk | met at sign-off | +0.52 ps (flow's constraints, placement D) | `runs/athi_port_route_1.rst` |
| partition slack, routed, sign-off | not negative | func setup +1.2 ps (SS); hold -1.1 ps (FF, 2 endpoints into a register file); shift setup -8.1 ps from `core_rst_n` | `runs/signoff_2.rst` |
| partition routing | no violation | 687 router markers, 12 DRC markers, 26 shorts (router stopped after its second pass, 1,083 violations) | `runs/signoff_2.rst`, `runs/athi_port_route_2.rst` |
| partition power and IR drop | IR at most 1% of the 3% | 39.13 mW (TT workload), 0.69% | `runs/signoff_2.rst` |
| top slack after clock tree, flow's constraints | met at sign-off | +0.15 ps setup, +5.0 ps hold | `runs/athi_ll_cts_1.rst` |
| top slack, routed, sign-off | not negative | setup -1.30 ns, hold -0.62 ns, on a routing with 1,828 shorts (router stopped after its first pass) | `runs/signoff_1.rst` |
| `core_clk` insertion and skew, flat, slow corner | 595 ps (250 in a partition), 100 ps | 1,612.4 ps (500.1 in a partition), 1,094.8 ps on the unfinished top routing; 742.2 ps, 355.2 ps and 225.9 ps before routing | `make check-clocks`, `runs/clock_check_1.rst` |
| `core_clk` in the routed partition alone | 250 ps | 260.7 ps latency, 25.1 ps skew (sign-off's clocks check passes) | `runs/signoff_2.rst` |
| lane clocks, flat, slow corner | 350 ps, 80 ps | 202.5 ps, 22.3 ps | `make check-clocks` on the routed pass |
| transmit clocks, flat, slow corner | 250 ps, 80 ps | 112.0 ps, 10.3 ps | `make check-clocks` on the routed pass |
| partition utilization | 52% | 50.7% placed, 55.1% routed (D) | `make check-figures` |
| top channels | at most 12 um | 6.48 um (six channels) | `make check-figures` |
| Gray pointer crossings (48) | 800 ps delay, 250 ps skew | 155.3 ps and 216.3 ps worst, slow corner, first routed pass (flat) | `make check-gray`, `runs/signoff_2.rst` |
| scan flush of the routed partition | every chain shifts in order | 8 of 8 chains, 6,113 flops: pass | `make scan-flush-athi_port` |
| SLVT share | at most 32% | partition 5.4%, top 8.3%, all 6.0% of 278,590 cells (routed pass) | `make check-slvt` |

Open items, each with its reason in the run records and a row in
`signoff/pending`:

- Routing is unfinished at both levels. The router was stopped after its
  second pass in the partition (1,083 violations) and its first at the top
  (32,988), set on the command line (`DETAILED_ROUTE_END_ITERATION`) to fit
  the session; the committed configuration runs the router to its end. The
  passes after the second take about as long as the second, and this router
  does not take a routed database further (`runs/athi_port_route_2.rst`), so
  the time of a pass is what to bring down next.
- Partition sign-off (`runs/signoff_2.rst`) fails routing (687 markers),
  drc (12), lvs (26 shorts), slack (shift setup -8.1 ps from `core_rst_n`,
  hold -1.1 ps at FF into a register file) and electrical (slew 0.376 ns on
  15 loads of the `test_mode` input, which a port drives and the ECO
  skipped; it now buffers such a net at its port first, not yet routed).
- The top was placed, clock-tree built and routed again with its logic
  spread over the band and its tree balanced on the routed partition's views
  (`runs/athi_ll_route_2.rst`): setup after the tree is -42.4 ps (allocator),
  global routing left 15 gcells over by one track, and the router's first
  pass counted as many violations as before (32,139 against 32,988), so the
  spread did not cure it. Its sign-off ran as groups: power and IR, and
  timing (setup -0.88 ns, hold -0.64 ns on the unfinished routing).
- The top's sign-off exists only as groups of checks; no whole run exists,
  so its `levels`, `goals`, `faults` and `record` checks have not run. On
  the unfinished routing its slack (-1.30 ns setup), electrical and lvs
  checks fail, and the flat `core_clk` figures are far off.
- The top's IR check could not run on the first pass (its M9 straps missed
  the bump sites). On the second, with the straps under the bumps, it gives
  8.8% on VDD and 13.3% on VSS against the top's 2%, with 391.9 mW
  (`runs/athi_ll_route_2.rst`); the cause has not been read, so the IR split
  fails.
- The project's flat timing on the first routed pass fails at the slow
  corner (setup -1,585.9 ps, hold -834.4 ps, from the unfinished top
  routing); its other corners and modes, the fast corner of the clock check
  and the top's scan flush have not run on a routed top.
- The top's own logic is 47,545 cells against the plan's 36,000 (the size
  check's bar is 54,000).

RTL freeze is declared at commit "Staging: clock gate enables no longer wait
for the crossbar's flit valid", the last change to `rtl/`. The routed
partition met setup at sign-off, the crossings of both levels pass with
their schemes listed, and the bench passes at both levels, so none of them
called for another RTL change; the top's routed timing comes from an
unfinished routing and was met before routing. From here on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: CI's checks, below |
| `make bench` | the testbench under `signoff` on the top (`--only lock,design,bench`) |
| `make athi_port-place` | the partition through placement with the project's hooks |
| `make athi_port-check` | floorplan and constraint checks on the placed partition |
| `make athi_port-abstract` | the partition's LEF and one Liberty per corner, for the top |
| `make athi_ll-place` | the top through placement on the partition's views |
| `make athi_port-final`, `make athi_ll-final` | each level to GDS (the partition through its routed-database ECO, `flow/route_eco.tcl`) |
| `make signoff` | both levels to GDS, `signoff` at each and the project's own checks (`scripts/signoff.sh`) |
| `make checks` | clock trees, Gray buses, SLVT share, floorplan figures and flat timing (`flow/checks`) |
| `make scan-flush-athi_port`, `make scan-flush-athi_ll` | a shift through every scan chain of a netlist in Verilator |
| `make xcheck-athi_port`, `make xcheck-athi_ll` | the four-state reset simulation in Icarus |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `make test-gray` | the elastic buffer pointer test at depths 6, 8, 10 and 12 |

`make ci` runs `signoff lock`, the pointer test, the reset simulation and its
bad case, the bench with coverage and the mutant check at both levels, the
partition through global placement with its floorplan and constraint checks,
a scan flush of the placed partition, the partition's views and the top's
synthesis, and `signoff run --early` on the placed partition and on the top's
netlist. It prints `ci: N passed, N failed` and fails on any failed step.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(the checks of `signoff help`), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout
for the layout pictures and, for `make model`, Debian's `rumur` package.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, flit, link protocol and registers
- `doc/design_review.rst`: the review of the plan and the runs that cover it
- `doc/protocol_models.rst`: the Murphi models and what they found
- `runs/runs.rst`: the table of runs and their records
