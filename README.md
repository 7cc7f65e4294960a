# Athi-LL

Athi-LL is the SMP link layer of an eight-socket server processor. It joins the
socket's coherent mesh to eight link ports, each meeting a PHY over four 32-bit
lanes at 800 MHz, and forwards flits from one link to another without the mesh
(route-through). It is built in ASAP7 for a 1.0 GHz core clock as eight copies
of one hardened partition (`athi_port`) and a top (`athi_ll`) that holds the
crossbar, its allocator, the mesh queues and the register port: about 210,000
cells and 40 SRAM macros.

![athi_ll route 3 routed and filled, as run through sign-off in Sign-off 5 (its ECO changed only cell flavours): the eight partitions, drawn from their abstracts, and the band with its register files in one row at the west end](runs/pictures/athi_ll_route_3.png)

![athi_port route 5, rebuilt by make and signed off](runs/pictures/athi_port_route_5.png)

The design is **not signed off**. The partition `athi_port` is: built
again from synthesis by `make` on a new machine (route 5), its routed
database passes `signoff` (SIGNOFF PASS, `runs/signoff_4.rst`), and passes
again with every reset pin held deasserted in shift, as the scan protocol in
the interface manual now states (SIGNOFF PASS, `runs/signoff_6.rst`). The top
`athi_ll` (route 3, `runs/athi_ll_route_3.rst`) is routed to the router's
end with no violation, and a routed-database ECO that changes only cell
flavours (863 cells from LVT to SLVT, every wire kept) took setup from
-79.8 ps to -8.0 ps and the pins over the slew limit from 2,414 to 1,028.
Its first whole run (`runs/signoff_5.rst`) passes 23 checks, among them
routing, drc, lvs, sdc, constrained, exceptions, crossings, power and the
partition's level, and leaves open slack (setup -8.0 ps on 5 endpoints,
hold -7.7 ps on two scan inputs, shift removal -10.3 ps), electrical (slew
on 1,028 pins, capacitance on 13), clock slew on 44 pins and IR drop
(3.42% VDD, 3.86% VSS against 2%). With the reset pins held in shift, the
routed top's sdc, constrained and exceptions checks pass again and its
shift removal miss is gone (`runs/signoff_6.rst`). A new grid for the top
(bump columns on both edges, denser M6 to M8) reads 1.72% and 1.78% in
sign-off on route 3's database rebuilt with it (`runs/athi_ll_grid_2.rst`).
The top's next routing with that grid and a stricter repair (route 4,
`runs/athi_ll_route_4.rst`) reached global routing with no overflow but
setup -40.1 ps after repair, worse than route 3's -11.3 ps there. Built
again on a new machine, it reproduced that, and its worst paths are one
input port, `mesh_ej_ready[3]`, into a pair of eject queue register files
clocked 157 ps before the mean arrival that the port's budget counts from.
The top's clock tree now has a buffer at its pin and a trunk of the
project's own to the partitions' pins (clock tree 2,
`runs/athi_ll_cts_2.rst`): on the global routes after repair, setup is met
for the first time at the top (+10.3 ps, TNS 0, hold +4.4 ps, with the
port budgets read on the global routes), the register
files arrive with the registers, and the partition pins lie within 13 ps of
each other. Its detailed routing (route 5, `runs/athi_ll_route_5.rst`) ended with
no router violation after nine passes in 5 h 29 min, just before hand-in,
so its ECO, sign-off and flat checks have not been run and it has no
routed timing figure yet. The specification now holds a `core_clk`
latency budget (every register within 465 to 510 ps flat at the slow
corner), reviewed before it is built (`doc/design_review.rst`); the
partition's tree, 272.5 to 296.3 ps flat on route 5, is over its share of
205 to 240 ps, and three clock tree trials did not move its latest register
by more than 9 ps (`runs/athi_port_cts_3.rst`). The partition signs off
again against the outline goal (`runs/signoff_7.rst`). The run's verdict is FAIL only because
two pending rows, for sdc and levels, had nothing left to fail; they are
removed, and levels alone passes again. The repairs that are left need
wires changed, and this OpenROAD's incremental detailed routing fails on a
routed database in a session of its own, so they wait for the top's next
routing. The project's flat checks miss the `core_clk` tree's insertion
and skew and flat timing. This version also holds the specification, the
protocol models and the full RTL with its testbench at 100% line and
branch coverage. The open items below and in `signoff/pending` list every
failing check with its figure. RTL freeze is declared (see below). The
figures below come from the runs named; the run records say which commit
each ran on.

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
| partition slack, routed, sign-off | not negative | func setup +4.6 ps (SS), hold +3.8 ps (FF), shift setup +124.1 ps with the reset pins held in shift (+14.4 before) (route 5, SIGNOFF PASS) | `runs/signoff_6.rst`, `runs/signoff_4.rst` |
| partition routing | no violation | 0 router and 0 DRC markers, no short (route 5, 5 router passes after the ECO) | `runs/signoff_4.rst`, `runs/athi_port_route_5.rst` |
| partition power and IR drop | IR at most 1% of the 3% | 39.14 mW (TT workload), 0.81% (route 5) | `runs/signoff_4.rst` |
| top slack after clock tree, flow's constraints | met at sign-off | -7.7 ps setup (one endpoint), +5.0 ps hold; on the global routes after their repair -11.3 ps and +5.0 ps (route 3); route 4, with 40 ps of setup margin: -1.5 ps after the tree, -40.1 ps (269 endpoints) and +5.0 ps on the global routes | `runs/athi_ll_route_3.rst`, `runs/athi_ll_route_4.rst` |
| top slack on the global routes, clock tree 2 | met | +10.3 ps setup, TNS 0, +4.4 ps hold (flow's constraints read on the global routes, after repair; not routed in detail) | `runs/athi_ll_cts_2.rst` |
| top slack, routed, sign-off | not negative | func setup -8.0 ps (SS, 5 endpoints; -79.8 ps on 160 before the flavour ECO), hold -7.7 ps (SS, 2 endpoints), shift removal -10.3 ps (FF), route 3 after its ECO, whole run; with the reset pins held in shift the removal miss is gone and the rest stands (`--only slack,sdc,constrained,exceptions`) | `runs/signoff_5.rst`, `runs/signoff_6.rst` |
| top routing | no violation | 0 router violations after eight passes; sign-off's routing, lvs and drc (275 windows) pass, whole run (route 3) | `runs/signoff_5.rst` |
| top slew and capacitance | Liberty's (0.32 ns, 46.08 fF) | 1,028 pins over 0.32 ns at SS (2,414 before the ECO's driver swaps), 13 outputs over 46.08 fF (route 3 after its ECO, whole run) | `runs/signoff_5.rst` |
| top IR drop | 2% of the 3% | 3.42% VDD, 3.86% VSS (route 3 after its ECO, whole run); 1.72% VDD, 1.78% VSS with route 4's grid built on route 3's database (`--only power,ir`) | `runs/signoff_5.rst`, `runs/athi_ll_grid_2.rst` |
| `core_clk` insertion and skew, flat, slow corner | 595 ps (250 in a partition), 100 ps | 711.1 ps (280.1 in a partition), skew 178.9 ps (route 3 after its ECO) | `make check-clocks`, `runs/signoff_5.rst` |
| `core_clk` in the routed partition alone | 250 ps | 264.2 ps latency, 25.2 ps skew (route 5; sign-off's clocks check passes) | `runs/signoff_4.rst` |
| lane clocks, flat, slow corner | 350 ps, 80 ps | 202.7 ps, 22.9 ps (route 3 after its ECO) | `make check-clocks`, `runs/signoff_5.rst` |
| transmit clocks, flat, slow corner | 250 ps, 80 ps | 111.4 ps, 10.1 ps (route 3 after its ECO) | `make check-clocks`, `runs/signoff_5.rst` |
| partition utilization | 52% | 50.7% placed (`make check-figures`), 55.2% routed (route 5, sign-off's figure) | `make check-figures`, `runs/signoff_4.rst` |
| top channels | at most 12 um | 6.48 um (six channels) | `make check-figures` |
| Gray pointer crossings (48) | 800 ps delay, 250 ps skew | 156.1 ps and 112.4 ps worst at the slow corner (flat, signed-off partition in route 3 after its ECO) | `make check-gray`, `runs/signoff_5.rst` |
| scan flush of the routed partition | every chain shifts in order | 8 of 8 chains, 6,113 flops, 8,148 shift cycles: pass (route 5) | `make scan-flush-athi_port` |
| scan flush of the routed top | every chain shifts in order | 68 of 68 chains, 57,127 flops, 46,774 shift cycles: pass (route 3 after its ECO) | `make scan-flush-athi_ll`, `runs/signoff_5.rst` |
| SLVT share | at most 32% | partition 5.4%, top 10.0%, all 6.4% of 281,503 cells (route 3 after its ECO) | `make check-slvt`, `runs/signoff_5.rst` |

Open items, each with its reason in the run records and a row in
`signoff/pending`:

- Top slack, slew and clock slew (route 3 after its flavour ECO, whole
  run, `runs/signoff_5.rst`): func setup -8.0 ps at SS on 5 allocator
  endpoints (every combinational cell on them already SLVT; 102.5 ps of
  clock skew against the worst path), hold -7.7 ps on `scan_in[5]` and
  `scan_in[6]` into `u_port0` (both still there with the reset pins held
  in shift, `runs/signoff_6.rst`; the shift removal miss of -10.3 ps at FF
  on the register clock's reset synchronizer is gone with them), slew over 0.32 ns on 1,028 pins at SS
  (1.295 ns at worst, on the `test_mode` port's 15 loads), capacitance on 13
  flop outputs, and clock slew of 109.1 ps against 60 at TT on 44 pins
  behind one crossbar output's clock gate. Each wants a buffer, a stronger
  size or a delay cell. The ECO script has them (`flow/athi_ll/route_eco.tcl`),
  but the incremental detailed routing they need fails on this OpenROAD in
  a session of its own (1.6 million violations by 40% of the top's first
  pass; on a copy of the partition a crash), so they are off and wait for
  the top's next routing, whose flow can make them before detailed routing
  (`runs/athi_ll_route_3.rst`). Route 4's flow repairs 20% inside the slew
  and capacitance limits, gives over-slewed clock pins a buffer of their
  own and moves the launching registers of failing paths to SLVT in its
  ECO; its global routes read setup -40.1 ps, nearly all of it on
  `mesh_ej_ready[3]` into register files clocked 157 ps early
  (`runs/athi_ll_route_4.rst`).
- Top IR drop: 3.42% on VDD (23.9 mV at `u_port1`) and 3.86% on VSS (27 mV
  at the west injection queue register file) against the top's 2%, and
  4.67% for both levels against 3% (`make check-figures`). Each rail's bump
  columns stand 100 um apart and VSS has no column west of x = 75 um.
  Route 4's grid (both rails' columns on both edges, 46.9 um apart, M6
  and M7 at a 2.7 um pitch, M8 at 6 um, the partition's supply pins in
  10.8 um pieces) read 1.72% and 1.78% on route 3's database rebuilt with
  it (`runs/athi_ll_grid_2.rst`); the row stays until a routed top with
  it is signed off.
- Flat checks on route 3 after its ECO with the partition of route 5
  (`runs/signoff_5.rst`): `core_clk` insertion 711.1 ps against 595, skew
  178.9 ps against 100, 280.1 ps inside a partition against 250 (slow
  corner, `make check-clocks`); the lane and transmit clocks meet theirs.
  Flat timing (`make check-flat-timing`, every corner and mode): func setup
  -17.2 ps at the slow corner, func hold -12.9, -10.6 and -16.7 ps at slow,
  typical and fast, where the top's register tree meets the partitions'.
  In shift, with every reset pin held deasserted (`runs/signoff_6.rst`),
  setup is met and the recovery and reset hold misses of Sign-off 5 are
  gone; hold misses by 6.0, 7.8 and 13.7 ps at slow, typical and fast on
  mesh input ports into the top's queue registers, whose budgets count
  from the mean `core_clk` arrival, which flat takes in the partitions'
  registers, clocked about 70 ps before the top's at the fast corner.
- `make athi_ll-check`'s floorplan check, run on route 3's placement, finds
  the crossbar and allocator centred 56.6 um east of the band's middle,
  against 48.5 um allowed, since the register files now fill the band's
  western third. Its constraint check passes there: the partitions' 48 reset
  pins, which the installed OpenSTA's `check_setup` lists as unconstrained,
  are timed only by their 800 ps bound, and the check now counts such an
  endpoint as constrained (its bad case fails, `make athi_ll-check-bad`,
  `runs/athi_ll_route_3.rst`).
- Clock tree 2 (`runs/athi_ll_cts_2.rst`) spreads `core_clk` over about
  175 ps on the global routes (partition flops about 648 to 696 ps, the
  top's registers 686 to 823 ps), so the flat insertion and skew limits
  would still be missed; the top's register tree sets them now: the tree
  builder's root 80 ps behind the port buffer, six of its delay buffers
  (156 ps) and the x1 clock gates.
- Route 3's tree was built on the partition's clock-tree views, not its
  routed ones; the routed partition's outputs come up to 49 ps earlier at
  the fast corner (`runs/athi_port_route_5.rst`).
- The top's own logic is 47,545 cells against the plan's 36,000 (the size
  check's bar is 54,000).

RTL freeze is declared at commit "Staging: clock gate enables no longer wait
for the crossbar's flit valid", the last change to `rtl/`. The routed
partition met setup at sign-off, the crossings of both levels pass with
their schemes listed, and the bench passes at both levels, so none of them
called for another RTL change; the routed top's last setup misses (8.0 ps
on 5 endpoints after its ECO) are left to physical repair. From here on, an RTL change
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
