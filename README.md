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
F7 mend, and brought to the present RTL by its routed-database ECO
(`flow/athi_ll/route_eco.tcl` with `flow/athi_ll/eco_request_clear.tcl`,
then `flow/athi_ll/final_eco.tcl`, as configured at commit bfa93b5); the
equivalence check against the new synthesis passes. It does not sign off
yet, and `make signoff` has not been run from a clean checkout. A new run
of the top from synthesis has the clear in its netlist, and the request
clear step then leaves it alone.

- `athi_port` (route 7): **SIGNOFF PASS** (`runs/signoff_12.rst`).
- `athi_ll` (route 6 after its second rerouting ECO and final ECO,
  `runs/signoff_13.rst`): SIGNOFF OPEN. Setup is met in every mode and
  corner; hold misses by 1.8 ps at FF on one scan input
  (`out_pool[9]` into `s1_grant[26]/SI`), in func and shift. Every other
  check but the throughput goal passes, equivalence, routing, drc, lvs, IR
  drop, slew and clocks among them.
- The throughput goal is missed on uniform forwarded traffic: 729.7 flits
  per 1,000 cycles on the worst port against 780, after three trial changes
  (`runs/forwarding_throughput_2.rst`).
- The project's own checks were last run on Sign-off 8 (route 5): the
  `core_clk` tree missed its flat insertion, skew and partition limits; the
  lane and transmit clocks, the 48 Gray pointer buses, the SLVT share and
  the IR split met theirs. They are not yet run on route 6.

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
| coverage, lines and branches | 90% at each level | 100% and 100% at both levels | `runs/signoff_12.rst`, `runs/signoff_13.rst` |
| mutants caught, all and control | 26 of 30, 14 of 20 | partition 28 and 20 (Sign-off 12); top 27 and 18 (Sign-off 13) | `runs/signoff_12.rst`, `runs/signoff_13.rst`, `runs/mutants_4.rst` |
| partition cells | 24,000 (estimate) | 24,081 at first synthesis (`EB_DEPTH` 12), 28,124 as placed (route 6, taps and fill apart) | `runs/athi_port_synth_1.rst`, `runs/athi_port_route_6.rst` |
| top's own cells | 18,000 (estimate); the plan allows 36,000 since the design review added the allocator's request pools (68 pools of 8 tags) | 47,650 at synthesis, 65,992 as placed | Sign-off 8, route 5 |
| block cells as placed | about 210,000 | 287,536 (top 65,992 and 8 x 27,693, with clock tree, repair and hold buffers; 27,688 taps, decaps and fill cells apart), 40 SRAM macros | route 5 |
| partition slack, routed | not negative | func setup +7.1 ps (SS), hold +5.0 ps (FF) (route 7) | `runs/signoff_12.rst` |
| top slack, routed | not negative | func setup +1.2 ps (SS); hold -1.8 ps (FF, one scan input, func and shift) | `runs/signoff_13.rst` |
| routing, drc, lvs | clean | both levels: no router or checker marker, drc and lvs pass | `runs/signoff_12.rst`, `runs/signoff_13.rst` |
| slew and capacitance | Liberty's (0.32 ns, 46.08 fF) | met at both levels | `runs/signoff_12.rst`, `runs/signoff_13.rst` |
| clock slew | 60 ps at TT | partition 27.2 ps (route 7), top 46.2 ps (route 6) | `runs/signoff_12.rst`, `runs/signoff_13.rst` |
| IR drop | 3% in all, shared 1% partition and 2% top | partition 0.86% at worst (route 7), top 1.88% at worst (route 6) | `runs/signoff_12.rst`, `runs/signoff_13.rst` |
| power | none set | 38.26 mW a partition, 400.7 mW the block (TT workload) | `runs/signoff_12.rst`, `runs/signoff_13.rst` |
| `core_clk`, flat, slow corner | insertion 595 ps (250 in a partition), skew 100 ps | 797.6 ps (277.8 in a partition), skew 174.6 ps | `make check-clocks` on Sign-off 8 |
| lane clocks, flat, slow corner | 350 ps, 80 ps | 202.8 ps, 22.9 ps | `make check-clocks` on Sign-off 8 |
| transmit clocks, flat, slow corner | 350 ps (250 in a partition), 80 ps | 111.5 ps, 10.1 ps | `make check-clocks` on Sign-off 8 |
| Gray pointer buses (48) | 800 ps delay (500 for write pointers), 250 ps skew | 156.1 ps delay and 129.6 ps skew at worst (slow corner); all 48 met at every corner | `make gray-report` on Sign-off 8, `doc/handover/gray_buses.rst` |
| flat timing | met in both modes at every corner | func setup -15.1 ps (slow); func hold -19.2 ps (typical) and -39.9 ps (fast) on crossbar outputs into `u_port6`; shift hold -7.8 ps (fast); the rest met | `make check-flat-timing` on Sign-off 8 |
| SLVT share | at most 32% | partition 5.4%, top 11.3%, block 6.8% of 287,536 cells | `make check-slvt` on route 5 |
| partition utilization | 52% | 50.7% placed, 55.2% routed | `make check-figures`, `runs/signoff_4.rst` |
| top channels | at most 12 um | 6.48 um (six channels) | `make check-figures` |
| outline goals | 10,554 and 135,310 um2 | 10,553.6 and 135,309.3 um2 | `runs/signoff_9.rst`, `runs/signoff_8.rst` |
| scan flush | every chain shifts in order | partition 8 chains, 6,113 flops; top 68 chains, 57,127 flops (route 3) | `make scan-flush-athi_port`, `make scan-flush-athi_ll` |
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
- Top hold (route 6, Sign-off 13): -1.8 ps at FF on the scan input of
  `s1_grant[26]`, behind `out_pool[9]`, which the final ECO took to SLVT
  for setup. A hold buffer there needs another incremental routing of about
  two hours; a faster clock buffer ahead of the capture leaf read -0.4 ps
  in a trial (`runs/signoff_13.rst`).
- `core_clk` flat (slow corner): insertion 797.6 ps against 595, skew
  174.6 ps against 100, 277.8 ps in a partition against 250 (Sign-off 8).
  The top's next tree (`runs/athi_ll_cts_3.rst`) starts in the band's
  middle without the tree builder's own balancing, with sized and split
  clock gates: on placement wires its registers come at 489.7 to 561.2 ps
  and the partitions' pins at 232.2 to 269.3 ps, against 681 to 823 ps and
  about 430 ps before. It is built to global routing (setup -15.9 ps,
  hold -4.1 ps on the global routes), not yet routed in detail. The
  partition's tree is built with the settings of `runs/athi_port_cts_4.rst`
  in route 6.
- Flat timing (Sign-off 8's netlists): the same setup endpoints as
  sign-off, and hold misses on the crossbar's outputs into the partitions
  at typical and fast, of the same cause as sign-off's at FF.
- The block has 287,536 cells as placed against about 210,000: the top's
  own logic is 2.6 times its estimate (the request pools), and clock tree,
  repair and hold buffers add 15% in the partition and 38% at the top.
- Flow time: the top's detailed routing took 1 h 46 min in route 6 with the
  machine to itself and 5.5 hours in route 5 beside other jobs, and its
  rerouting ECO as long again. Its first
  three passes reroute every net of every region that holds a marker, and
  the markers lie across the crossbar's area. More global routing room on
  M2 took the first pass's markers from 37,339 to 33,956 only
  (`runs/athi_ll_route_5.rst`).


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
| `make bench-ppm` | the lane clock tolerance run (every lane within 200 ppm, skew across the deskew range), writing `doc/handover/lane_clock_tolerance.rst`; `make bench-ppm-short` is its CI form |
| `make gray-report GRAY_RUN=...` | the Gray pointer buses of all eight instances, flat at three corners, writing `doc/handover/gray_buses.rst` |
| `make handoff` | the hand-off views of both levels into `build/handoff`, with a manifest |

`make ci` runs `signoff lock`, the pointer test, the reset simulation and its
bad case, the bench with coverage and the mutant check at both levels, the
partition through global placement with its floorplan and constraint checks,
a scan flush of the placed partition, the partition's views and the top's
synthesis, and `signoff run --early` on the placed partition and on the top's
netlist, and the short lane clock tolerance run. Its steps run in three
lanes of pinned threads (12 in all). It prints `ci: N passed, N failed` and
fails on any failed step.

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
