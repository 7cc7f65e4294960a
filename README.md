# Athi-LL

Athi-LL is the SMP link layer of an eight-socket server processor. It joins the
socket's coherent mesh to eight link ports, each meeting a PHY over four 32-bit
lanes at 800 MHz, and forwards flits from one link to another without the mesh
(route-through). It is built in ASAP7 for a 1.0 GHz core clock as eight copies
of one hardened partition (`athi_port`) and a top (`athi_ll`) that holds the
crossbar, its allocator, the mesh queues and the register port, with 40 SRAM
macros.

![athi_ll route 6 after its second rerouting ECO and final ECO, routed and filled: the eight partitions drawn from their abstracts, the band between them with the mesh queues' register files at its west end](runs/pictures/athi_ll_route_6.png)

## Status

Release 1.0 is not declared. The RTL holds the mends of the link restart,
the transmit and lane resets, the extra ALIGN, the allocator's load mark
after an early link-down (F6) and the register access repeated after a short
core reset (F7). The partition is rebuilt with them (route 7) and signs off.
The top is route 6, synthesized from the RTL of commit dc11f88, before the
F7 mend, on the views of partition route 6, and brought to the present RTL
and partition by its routed-database ECO (`flow/athi_ll/route_eco.tcl` with
`flow/athi_ll/eco_request_clear.tcl`, then `flow/athi_ll/final_eco.tcl`, as
configured at commit 9bb66f8); the equivalence check against the new
synthesis passes. The top's sign-off is open on the throughput goal alone,
and the project's flat checks miss the `core_clk` partition share and skew
and the hold of the mesh inputs, so the block is not signed off. `make signoff`
rebuilds this database from the RTL that route 6 was synthesized from (see
Rebuilding below). Run from an empty build folder in two sessions (*rebuild
1*, `runs/athi_ll_rebuild_1.rst`), it built both levels to GDS with the
SHA-256 of their databases of record, gave SIGNOFF PASS for `athi_port`
and SIGNOFF OPEN on the throughput goal alone for `athi_ll`, with every
figure of `runs/signoff.csv`, and ran the project's checks, which gave the
figures of their pending rows (five of flat timing's six runs were still to
come within make when work was committed; they were run by hand beside it).
No single uninterrupted `make signoff` has run; it takes longer than a
session.

- `athi_port` (route 7): **SIGNOFF PASS** (`runs/signoff_12.rst`).
- `athi_ll` (route 6 after its second rerouting ECO and final ECO,
  `runs/signoff_14.rst`): SIGNOFF OPEN on the throughput goal alone. Setup
  +1.2 ps and hold +1.0 ps in every mode and corner; 29 checks pass,
  equivalence, routing, drc, lvs, IR drop, slew and clocks among them.
- The throughput goal is missed on uniform forwarded traffic: 729.7 flits
  per 1,000 cycles on the worst port against 780, after three trial changes
  (`runs/forwarding_throughput_2.rst`).
- The project's own checks on both sign-offs: the scan flush of every
  chain, the 48 Gray pointer buses, the SLVT share, the floorplan figures
  and the IR split meet their limits. The flat `core_clk` tree misses its
  partition share and skew at the slow corner, and flat timing misses hold
  by up to 8.0 ps on mesh inputs; both have pending rows.

The figures below come from the runs named. Each run record names its
commit. Earlier status notes are kept in `runs/history.rst`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| link throughput (`bench_port_flits_per_kcycle`) | at least 780 | 729.7 on uniform forwarded traffic (ring of three: 779.3); trial changes 753.7 at best | bench `+test=workload`, Sign-off 12, `runs/forwarding_throughput_2.rst` |
| pass-through latency (`bench_passthrough_ns`) | at most 26 ns | 21.5 ns | bench `+test=latency`, Sign-off 12 |
| single pool at link rate (R1) | 797 | 796.7 | bench `+test=single_pool`, Sign-off 12 |
| local share at RATIO 1:1 and 3:1 | within 0.05 | 0.501 and 0.750 | bench `+test=ratio`, Sign-off 12 |
| lane clock tolerance | no flit lost at ±200 ppm and skew across the deskew range | 173,451 flits checked, 10 to 19 slips per lane, BENCH PASS | `make bench-ppm`, `doc/handover/lane_clock_tolerance.rst` |
| coverage, lines and branches | 90% at each level | 100% and 100% at both levels | `runs/signoff_12.rst`, `runs/signoff_14.rst` |
| mutants caught, all and control | 26 of 30, 14 of 20 | partition 28 and 20 (Sign-off 12); top 27 and 18 (Sign-off 14) | `runs/signoff_12.rst`, `runs/signoff_14.rst`, `runs/mutants_4.rst` |
| partition cells | 24,000 (estimate) | 24,081 at first synthesis (`EB_DEPTH` 12), 27,903 as placed (route 7, taps, decaps and fill apart) | `runs/athi_port_synth_1.rst`, `make check-slvt` on route 7 |
| top's own cells | 18,000 (estimate); the plan allows 36,000 since the design review added the allocator's request pools (68 pools of 8 tags) | 47,617 at synthesis, 65,480 as placed | Sign-off 14, route 6 |
| block cells as placed | about 210,000 | 288,704 (top 65,480 and 8 x 27,903, with clock tree, repair and hold buffers; taps, decaps and fill cells apart), 40 SRAM macros | `make check-slvt` on route 6 and route 7 |
| partition slack, routed | not negative | func setup +7.1 ps (SS), hold +5.0 ps (FF) (route 7) | `runs/signoff_12.rst` |
| top slack, routed | not negative | func setup +1.2 ps (SS), hold +1.0 ps (FF) (route 6 after its ECOs) | `runs/signoff_14.rst` |
| routing, drc, lvs | clean | both levels: no router or checker marker, drc and lvs pass | `runs/signoff_12.rst`, `runs/signoff_14.rst` |
| slew and capacitance | Liberty's (0.32 ns, 46.08 fF) | met at both levels | `runs/signoff_12.rst`, `runs/signoff_14.rst` |
| clock slew | 60 ps at TT | partition 27.2 ps (route 7), top 46.2 ps (route 6) | `runs/signoff_12.rst`, `runs/signoff_14.rst` |
| IR drop | 3% in all, shared 1% partition and 2% top | partition 0.86% at worst (route 7), top 1.88% at worst (route 6), 2.74% both (`make check-figures`) | `runs/signoff_12.rst`, `runs/signoff_14.rst` |
| power | none set | 38.26 mW a partition, 400.7 mW the block (TT workload) | `runs/signoff_12.rst`, `runs/signoff_14.rst` |
| `core_clk`, flat, slow corner | insertion 595 ps (250 in a partition), skew 100 ps | 589.8 ps (264.2 in a partition), skew 120.4 ps; typical and fast meet | `make check-clocks` on Sign-off 14 and 12 |
| lane clocks, flat, slow corner | 350 ps, 80 ps | 184.5 ps, 6.6 ps | `make check-clocks` on Sign-off 14 and 12 |
| transmit clocks, flat, slow corner | 350 ps (250 in a partition), 80 ps | 95.5 ps (85.0 in a partition), 7.8 ps | `make check-clocks` on Sign-off 14 and 12 |
| Gray pointer buses (48) | 800 ps delay (500 for write pointers), 250 ps skew | 153.8 ps delay and 111.3 ps skew at worst (slow corner); all 48 met at every corner | `make gray-report` on Sign-off 14, `doc/handover/gray_buses.rst` |
| flat timing | met in both modes at every corner | setup met everywhere (func +1.2 ps at slow); hold on mesh inputs into the top's queue registers -8.0 ps (slow), -0.7 ps (typical), -4.1 ps (fast) in func and -7.7, -1.8, -4.9 ps in shift | `make check-flat-timing` on Sign-off 14 and 12 |
| SLVT share | at most 32% | partition 5.4%, top 10.5%, block 6.6% of 288,704 cells | `make check-slvt` on route 6 and route 7 |
| partition utilization | 52% | 50.6% placed, 55.7% routed | `make check-figures` on route 7 |
| top channels | at most 12 um | 6.48 um (six channels) | `make check-figures` on route 6 |
| outline goals | 10,554 and 135,310 um2 | 10,553.6 and 135,309.3 um2 | `runs/signoff_9.rst`, `runs/signoff_8.rst` |
| scan flush | every chain shifts in order | partition 8 chains, 6,130 flops (route 7); top 68 chains, 57,261 flops (route 6 after its ECOs) | `make scan-flush-athi_port`, `make scan-flush-athi_ll` |
| top floorplan check | crossbar and allocator within 48.5 um of the band's middle | 36.8 um on route 6's placement (route 5's: 56.6 um) | `make athi_ll-check`, `runs/athi_ll_route_6.rst` |

## Open items

Each miss of a limit or goal has a row in `signoff/pending` with its figure.

- Throughput on uniform forwarded traffic: 729.7 flits per 1,000 cycles on
  the worst port against 780. Each region is read at its head, and a model
  of the crossbar puts every allocator that fits the present transit buffer
  and regions under 780 (`runs/forwarding_throughput_1.rst`). Three trial
  changes on the bench (16 staging entries, a better-matching allocator,
  the entry behind the head) reach 753.7 at best, together with the first
  (`runs/forwarding_throughput_2.rst`). The cause is head-of-line blocking
  in the regions, and 780 needs a transit buffer organised by output.
- `core_clk` flat (slow corner): 264.2 ps in a partition against 250, and
  skew 120.4 ps against 100; the insertion (589.8 ps) and the typical and
  fast corners meet their limits (`make check-clocks` on Sign-off 14 and
  12). The partition's tree is built with the settings of
  `runs/athi_port_cts_4.rst`.
- Flat timing (Sign-off 14's and 12's netlists): setup is met at every
  corner, and hold misses by up to 8.0 ps on mesh inputs into the top's
  queue registers. Their budgets count from the mean `core_clk` arrival,
  which in the flat design takes in the partitions' registers and comes
  about 90 ps before the top's queue registers are clocked.
- The block has 288,704 cells as placed against about 210,000: the top's
  own logic is 2.6 times its estimate (the request pools), and clock tree,
  repair and hold buffers add to both levels.
- Flow time: the top's detailed routing took 1 h 46 min in route 6 with the
  machine to itself and 5.5 hours in route 5 beside other jobs, and its
  second rerouting ECO 2 h 54 min (2 h 20 min in *rebuild 1*). Its first
  three passes reroute every net of every region that holds a marker, and
  the markers lie across the crossbar's area. More global routing room on
  M2 took the first pass's markers from 37,339 to 33,956 only
  (`runs/athi_ll_route_5.rst`). A whole `make signoff` took about
  10.5 hours of stage times in *rebuild 1*, spread over two sessions, so
  no single uninterrupted `make signoff` has run.
- A request pool depth of 7 in place of 8 (`inject_queue.sv`, the
  threshold at which tags go to the allocator) passes every test. Its only
  effect at the ports is which waiting flits keep an old `INJECT_ROUTE`
  entry after a write, which the interface manual leaves free.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: CI's checks, below |
| `make bench` | the testbench under `signoff` on the top (`--only lock,design,bench`) |
| `make athi_port-place` | the partition through placement with the project's hooks |
| `make athi_port-check` | floorplan and constraint checks on the placed partition |
| `make athi_port-abstract` | the partition's LEF and one Liberty per corner, for the top |
| `make athi_port-route6` | the partition of route 6 from the RTL before the top's ECO, and its views, into `build/athi_port_route6` |
| `make athi_ll-place` | the top of route 6 through placement on that partition's views |
| `make athi_ll-rtl-synth` | the top synthesized from the present RTL, into `build/athi_ll_rtl` |
| `make athi_port-final`, `make athi_ll-final` | each level to GDS (the partition through its routed-database ECO, `flow/route_eco.tcl`; the top through its ECOs) |
| `make signoff` | both levels to GDS, `signoff` at each and the project's own checks (`scripts/signoff.sh`) |
| `make checks` | clock trees, Gray buses, SLVT share, floorplan figures and flat timing (`flow/checks`) |
| `make scan-flush-athi_port`, `make scan-flush-athi_ll` | a shift through every scan chain of a netlist in Verilator |
| `make xcheck-athi_port`, `make xcheck-athi_ll` | the four-state reset simulation in Icarus |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `make test-gray` | the elastic buffer pointer test at depths 6, 8, 10 and 12 |
| `make bench-ppm` | the lane clock tolerance run (every lane within 200 ppm, skew across the deskew range), writing `doc/handover/lane_clock_tolerance.rst`; `make bench-ppm-short` is its CI form |
| `make gray-report GRAY_RUN=...` | the Gray pointer buses of all eight instances, flat at three corners, writing `doc/handover/gray_buses.rst` |
| `make handoff` | the hand-off views of both levels into `build/handoff`, with a manifest |

`make ci` runs `signoff lock`, the pointer test, the reset simulation and its
bad case, the bench with coverage and the mutant check at both levels, the
partition through global placement with its floorplan and constraint checks,
a scan flush of the placed partition, the partition's views and the top's
synthesis, and `signoff run --early` on the placed partition and on the top's
netlist, and the short lane clock tolerance run. Its steps run in three
lanes of pinned threads (15 in all). It prints `ci: N passed, N failed` and
fails on any failed step.

## Rebuilding

`make signoff` rebuilds both levels from a clean checkout, runs sign-off on
each and then the project's own checks. The partition (route 7) is built
from the present RTL. The top's database is route 6 and its routed-database
ECO, so the top is built from the RTL that route 6 was synthesized from.
`eco/route6_rtl.patch` is the RTL change that the ECO brought in (the F6 and
F7 mends). `make route6-rtl` takes it back out of a copy of `rtl/` in
`build/route6/rtl` and checks the copy against `eco/route6_rtl.sha256`, the
checksums of that RTL. `make athi_port-route6` builds the partition of route
6 from the copy into `build/athi_port_route6` and writes its views, and the
top's steps up to the ECO (`make athi_ll-route`) use that copy and those
views. The final ECO then takes the present partition's view, and fill, the
final report and GDS follow with ORFS targets that check no dates. The
equivalence check compares the result with the present RTL's synthesis
(`make athi_ll-rtl-synth`, in `build/athi_ll_rtl`), which CI also uses for the
top's early sign-off.

The ECO settings (`ATHI_ECO_CLOCK_MOVES`, `ATHI_FINAL_SWAPS`,
`ATHI_ECO_CLEAR_TEST_NET`) name instances and nets of route 6, so a
database that differs can hold the same names on other objects. After global
routing `flow/athi_ll/eco_names.tcl` checks that each moved register's new
clock net lies on its clock path, that each swap starts from the LVT twin of
its new master and that the clear's test-mode net comes from the `test_mode`
port, and the flow stops there otherwise. The ECO steps make the same checks.
A database repeats exactly only at the committed thread counts (`FLOW_CORES`
up to the clock tree, `PORT_ROUTE_CORES` and `TOP_ROUTE_CORES` for routing).

Each ECO edits its database in place, so it runs once for each detailed
routing: the stamps `route_eco.done` (both levels) and `final_eco.done` (the
top) in the results folders keep make from running one again over a built
folder. A run that outlasts a session goes on in a new checkout over the
kept build folder: `make signoff` first gives each tracked file whose content
equals that recorded at its last start its recorded date again
(`scripts/input_dates.py`, `build/input_dates.tsv`), so the flow's date
rules redo only the stages whose inputs' content changed.

What make has been seen to do (*rebuild 1*, `runs/athi_ll_rebuild_1.rst`):
from an empty build folder, the first session built both partitions and the
top to detailed routing; the second, in a new checkout whose files were
dated before the kept results by hand (the script above came after), ran
`make signoff` over that folder. It found every stage done up to the top's
ECOs, ran them, the final steps, both sign-offs and all but five runs of
the checks, and the databases came out with the SHA-256 of Sign-off 12 and
Sign-off 14. The
stage times add up to about 10.5 hours. The script's own restore has
not yet carried a run over.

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
- `doc/integration.rst`: what chip integration needs to place and close the block
- `doc/handover/`: the hand-over reports (Gray pointer buses, lane clock tolerance)
- `runs/runs.rst`: the table of runs and their records
- `runs/history.rst`: the status notes of earlier versions
