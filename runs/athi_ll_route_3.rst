athi_ll route 3: register files in one row, no overflow at global routing
========================================================================

The top from synthesis with the files of commit "Shift mode: reset pins
timed as synchronous inputs of their domains ..." (the floorplan, placement
and routing files of commit "Top: register files in one row on the band's
centre line ..."), through placement, the clock tree, global routing and one
detailed routing pass. The machine had been replaced and held no build, so
the partition was built again beside it (*athi_port route 5*). The top was
placed and its tree built on the partition's views written from that run's
clock-tree database (``make athi_port-abstract ABSTRACT_STAGE=4_cts``,
clock latency from the built tree, wires by the placement estimate), not on
the routed partition's views that ``make`` uses. How far the two sets differ
is at the end of this record.

Changes from *athi_ll route 2*:

- the eight register files in one row along the band's centre line at its
  west end (``flow/athi_ll/macros.tcl``), in place of two columns, so that
  the band's east-west wiring has every layer above and below them; the
  floorplan check now holds them to the band's western third;
- a BUFx2 at each scan port that stitching joins to a flop
  (``flow/athi_ll/place_hook.tcl``: 8 buffers, ``scan_in`` and ``scan_out``
  64 to 67), which *Sign-off 3* found missing at ``scan_in[67]``;
- global routing with ``flow/athi_ll/fastroute.tcl`` (0.25 on M2 and M3,
  0.15 above) and without the flow's repair after it
  (``SKIP_INCREMENTAL_REPAIR = 1``).

Stages
------

==================  ==========  =============================================
stage               minutes     result
==================  ==========  =============================================
synthesis           4
floorplan           2           register files in one row, x = 12.96 to
                                158.7 um
placement           13
clock tree, repair  53          19 delay buffers to balance ``core_clk`` to
                                580 ps (``reg_clk`` 212.3 ps); setup from
                                -565.3 ps (1,291 endpoints) to -7.7 ps (one,
                                ``u_xbar_alloc.s1_grant[67]``); hold from
                                -109.4 ps (1,495 endpoints) to +5.0 ps with
                                3,004 buffers
global routing      8           no overflow
detailed routing    88          first pass only, 31,676 violations; stopped
                                (see below)
==================  ==========  =============================================

The project's floorplan check of the top (``flow/check_top_floorplan.tcl``
on ``3_place.odb``, run by hand since ``make athi_ll-check`` would rebuild
the top on the routed views) passes every item but one: the crossbar's and
allocator's cells are centred at (299.2, 141.9) um, 56.6 um east of the
band's middle, where the check allows 48.5 (a tenth of the die's width).
With the register files in the band's western third, the placer moved the
crossbar east. The miss stands (``athi_ll_check`` in ``signoff/pending``);
its cost in the western partitions' wires has not been read.

The same target's constraint check (``flow/check_constraints.tcl`` on
``3_place.odb`` with the routed partition's slow view) fails in flow and
func mode on one item: ``check_setup -unconstrained_endpoints`` lists 48
endpoints, the six reset pins of each partition (``core_rst_n``,
``rx_rst_n0`` to ``3``, ``tx_rst_n``). Sign-off's constrained check passes
the same SDC on the globally routed database (``signoff run
signoff/athi_ll.toml --early 5_1_grt.odb``: lock, placement, sdc,
constrained and exceptions pass). Which of the two reads these pins rightly
has not been worked out; both views of the partition give those pins setup
arcs against their clocks.

The cause, read afterwards in the partition's slow view and the check's
output: the view models each reset pin by setup arcs against its clocks
(``setup_rising``, from the recovery checks of its synchronizers), and at the
top the only data reaching these pins comes from the reset ports, which in
flow and func mode have no input delay and are bounded by ``set_max_delay
800``. The installed OpenSTA's ``check_setup -unconstrained_endpoints``
counts a setup arc as unconstrained whenever no clocked data reaches it,
whatever bounds the path; ``report_checks`` times the same pins against the
800 ps bound (+727 ps). The check now takes the unconstrained endpoints from
``check_timing`` and passes one only where it has timed paths and every
path ends on a max delay bound; any other stays an error. On route 3's
``3_place.odb`` with the routed partition's slow view it passes in flow and
func mode (48 endpoints timed only by the bound, 0 unconstrained), and the
partition's placement still passes in both modes with none. Its bad case,
``tests/cases/athi_ll_reset_unbounded.sdc`` (the same constraints with the
bound from the reset ports dropped), fails func mode on the 48 pins, each
listed with its path count (``make athi_ll-check-bad``, which requires that
failure). The floorplan check's miss stands.

Global routing, against the 15 gcells over by one track of *athi_ll route 2*
(its third attempt, with ``-allow_congestion``)::

    layer   usage route 3   usage route 2
    M2      32.41%          38.2%
    M3      23.58%          30.8%
    M4      35.59%          37.8%
    M5      10.29%          16.1%
    M6      32.18%          35.0%
    M7       0.44%           1.2%
    total   23.12%, 1,191,478 um, 63,095 nets, no overflow, 6.6 minutes in the router

Timing on the global routes (the partition's clock-tree views, the flow's constraints, slow corner, an
OpenROAD session of its own reading ``5_1_grt.odb`` with
``estimate_parasitics -global_routing``): setup -89.5 ps, TNS -9,816 ps,
hold -19.8 ps. The worst setup paths end at the crossbar's output
registers (``u_xbar_data.g_output[0].flit_register[79]``, launched 92 ps
later than captured, an AO221x1 driving 23 fF at 269 ps slew); the worst
bounded crossing is the register port's read data (``hold_addr[11]`` to
``core_rdata[20]``, -68.6 ps against its 800 ps bound, through a BUFx2 with
24 loads at 238 ps slew).

Repair on the global routes
---------------------------

A first try, in an OpenROAD session of its own on ``5_1_grt.odb``
(``repair_timing -setup``, then ``detailed_placement`` and
``global_route -end_incremental``), repaired setup from -89.5 ps to 0.0 in
15 minutes, 394 endpoints (347 cells resized, 206 of them to another
threshold voltage, 54 buffers), but its incremental routing stopped with
GRT-0116: a session that reads the database does not hold the router's
state. The repair was therefore made a hook of the global routing step
itself (``flow/athi_ll/grt_repair.tcl``, ``POST_GLOBAL_ROUTE_TCL``), where
that state is still held, with hold repaired too, since the top has no
routed-database ECO before a detailed routing of hours.

The global routing step was run again with the hook on the same clock-tree
database, now with the routed partition's views (*athi_port route 5*), after
the detailed pass below had been stopped::

    on the global routes          before the repair     after it
    setup, slow (ps)              -82.2                 -11.3
    setup TNS (ps)                -9,983                -86.4
    hold (ps)                     -32.9                 +5.0

``repair_timing`` ended at +0.2 ps on 395 setup endpoints (328 cells
resized, 134 buffers) and put 420 hold buffers on 319 endpoints; the
incremental routing of the changed nets then read -11.3 ps. Overflow stayed
at none, usage within 0.07 points of the first routing on every layer. The
step took 24 minutes, 16 of them in the hook. Hold before the repair was
13 ps worse than on the clock-tree views (-32.9 against -19.8 ps), as the
routed partition's outputs come earlier (*athi_port route 5*). This
``5_1_grt.odb`` is the database the next detailed routing starts from.

Detailed routing, first pass
----------------------------

14 threads, beside the partition's two routings on 12, so that the pass
took 88 minutes of wall time (12 h 11 min of CPU, 17.1 GB at most) where it
would take about half that alone. Against the first pass of *athi_ll
route 2* (32,139)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    492      0    373      0    133      0     11      0
    EOL                  0      0   2339      0    272      0    258      0     27      0      9      0      0
    Metal Spacing      153      0    797      0   1560      0   1256      0    144      0     91      0      1
    Recheck             13      0   2518      0   1625      0    806      0    207      0     84      0      5
    Short                0      1   2704     88    471     15    972     27    126     33    340      8      1
    eolKeepOut           0      0  11358      0    979      0   1241      0    111      0     27      0      0

The first pass's count is the same as route 2's within 1.5%, and M2
end-of-line keep-outs are again a third of it (11,358 against 11,238): the
count follows the cells' pins, not the register files' place. The partition
met 9,561 in its first pass on 27,614 nets and routed clean in five.

The router cannot continue a routed database (*athi_port route 3*), and the
two further full passes that the top needs would not have ended before this
session's hand-in, so the run was stopped after its first pass to let the
partition's second routing finish alone.

Picture: ``runs/pictures/athi_ll_route_3_grt.png`` (placed and globally
routed, the register files in one row at the band's west end).

Detailed routing to the router's end
------------------------------------

From the repaired ``5_1_grt.odb`` above, alone on 14 threads
(``do-5_2_route``), then fill, finish and GDS on 8 (``do-5_3_fillcell
do-5_route do-5_route.sdc do-finish do-gds``). The router ended with no
violation after eight passes, in 3 h 50 min of wall time (47 h 19 min of
CPU, 19.6 GB at most)::

    pass                 0       1      2      3     4     5     6     7
    violations after     31,273  5,953  4,556  188   6     1     1     0
    minutes              52      84     58     26    7     0.5   0.1   0.4

1,062,642 um of wire and 839,518 vias; M7 carries 2,420 um. Fill, the final
report and GDS took 7 minutes.

Sign-off on the routed top, run by groups with ``--only``, each in a folder
of its own, so that none of them is a sign-off (``signoff run
signoff/athi_ll.toml --only ... --out build/signoff/athi_ll-NAME``): the
timing and routing checks at ``-j 8`` beside the layout and power checks
at ``-j 6``, about 13 minutes each::

    check        result  figure
    routing      pass    no router or checker marker, no short, no open net
                         (it fails only on its pending row, now removed)
    parasitics   pass
    corners      pass
    placement    pass
    macros       pass
    grid         pass
    power        pass    391.81 mW at TT
    ir           open    3.42% VDD (23.9 mV at u_port1), 3.86% VSS (27 mV at
                         the west injection queue register file), against 2%
    slack        open    func setup -79.8 ps at SS (160 of 19,770 endpoints,
                         TNS -2.763 ns); hold -7.7 ps at SS, -2.9 ps at FF
                         (2 endpoints, scan_in[5] and scan_in[6] into
                         u_port0); shift recovery -4.09 ns at the six reset
                         synchronizer flops
    electrical   open    slew over 0.32 ns on 2,472 pins at SS (1.35 ns at
                         worst), 334 at TT, 209 at FF; capacitance over
                         46.08 fF on 13 flop outputs (73.9 fF at worst)

The worst setup path (``timing/func/SS/setup.rpt``) starts at the crossbar's
select register ``u_xbar_data.input_mux[68]``, fans out through three
BUFx2 buffers of 19, 18 and 24 loads (0.27 ns of slew at the first) and
ends at ``u_xbar_data.g_output[7].flit_register[38]``. It is launched at
618 ps, after the nine delay buffers that raise the top's register tree
towards the partitions' latency, and captured at 500 ps behind the output's
clock gate, which has four: 118 ps of skew against the path. The global
routes' repair left -11.3 ps; the extracted routing reads 68 ps worse. The
hold misses are two scan inputs of ``u_port0`` that reach the partition's
pin straight from the port buffer.

The shift recovery misses come from the constraints: the synchronizers'
bound of 800 ps (``set_max_delay -to`` their reset pins) counted the reset
pins' 4 ns input delay in shift, where the pins are timed as synchronous
inputs of their domains. The top's synchronizers are cleared only by the
reset pins, and in shift test mode takes their outputs out of the logic, so
the bound now stands in flow and func mode only, and in shift recovery and
removal at the synchronizers are timed against the pins' input delays.

The slew misses are on long nets after routing: the top leaves out the
flow's design repair after global routing (``SKIP_INCREMENTAL_REPAIR``,
since it took 12 minutes for 8,000 of 62,849 nets) and its hook repairs
timing only, so nothing mended slew after the placement's estimate.

Run again with these constraints (``--only slack,sdc,constrained,exceptions
--out build/signoff/athi_ll-shift``, same routing), shift recovery is met,
and shift removal misses by 6.4 ps at TT and 10.3 ps at FF at the register
clock's synchronizer ``u_reg_reset.stage1`` from ``reg_rst_n`` (2 of 6
endpoints): the pin reaches the flop's reset sooner than the flop's clock
does. Func and the other shift figures are unchanged.

``--only drc,lvs`` (``-j 8``, 58 minutes for drc): lvs passes (the GDS's
metal and vias traced to the cells' and partitions' pins), and drc passes
on the 275 of the die's 1,372 windows that the deck ran on (237,234
markers lie in 18 rules that stock blocks break too, which it does not
judge); each failed only on its pending row, now removed.

The rest of the first group, each over an hour on one thread a mode:
constrained and exceptions pass; clocks misses only clock slew, 109.1 ps
against 60 at TT on 44 of 8,229 clock pins, at
``u_xbar_data.g_output[7].flit_register`` behind the output's clock gate
(port skew at the mesh port registers, 0.498 ns on route 2, now passes);
sdc fails in shift on the transmit clocks: sign-off reads their mean
arrival 588.8 ps later than the reference that the SDC takes from
``at_mean_arrival``, so the tx reset pins' input delays read [-0.589,
3.411] ns against [0, 4] and the transmit outputs' output delays [0.589,
1.402] ns against a minimum of 0. The early run on the netlist with the
committed constraints, with ideal clocks, passes sdc, constrained and
exceptions (``--early 1_2_yosys.v``). Why the routed top's transmit clocks
read so late in shift has not been worked out.

The project's flat clock check on this routing (``make check-clocks`` with
the routed top's netlist and SPEF from the group run, slow corner):
``core_clk`` insertion 711.1 ps against 595, skew 178.9 ps against 100, and
280.1 ps inside a partition against its 250 (264.2 ps in the partition's
own run); the lane clocks 202.7 ps with 22.9 ps of skew, the transmit
clocks 111.4 ps with 10.1 ps, the register clock 203.8 ps with 14.9 ps.
At the typical corner ``core_clk`` reads 528.0 ps, skew 135.9 ps and 209.9
ps in a partition, at the fast one 425.9 ps, 115.2 ps and 169.6 ps: skew
misses at every corner, insertion only at the slow one.

Routed-database ECO
-------------------

``flow/athi_ll/route_eco.tcl``, run with the flow's ``run`` target on 8
threads after the detailed routing (now part of ``make athi_ll-route``),
reads the routed database, extracts its wires and reads them at both
corners. Its first form resized cells with ``repair_timing`` and stopped
with RSZ-0074: once incremental routing has started, the resizer rebuilds
parasitics from global routes, which a detail-routed database does not
hold. The committed form swaps the combinational cells of each failing
setup path from LVT to SLVT instead; ASAP7's flavours share one footprint
and pin layout, so the wires stay and the extracted parasitics still hold.
Its own timing read the same -79.8 ps and -7.7 ps as sign-off before the
swaps::

    round      cells to SLVT   setup (ps)   TNS (ps)
    before     -               -79.8        -2,762.5
    1          478             -16.0        -123.9
    2          26              -13.5        -58.4
    3          37              -12.6        -39.3
    4          2               -8.0         -24.1

Hold buffers are left out for now (``ATHI_ECO_HOLD = 0``), since each needs
an incremental detailed routing whose time at the top has not been
measured, so no wire changed. Fill, final report and GDS followed (11
minutes). Sign-off's checks on the result (``--only
slack,electrical,sdc,constrained,exceptions --out
build/signoff/athi_ll-eco``): func setup -8.0 ps at SS on 5 endpoints
(``u_xbar_alloc.inject_grant_class[0]`` to ``s1_grant[67]``, TNS -24.1 ps),
hold -7.7 ps on the two scan inputs, shift removal -10.3 ps at FF, slew
over 0.32 ns on 2,414 pins at SS, capacitance on 13 pins. The decks ran on
the GDS from before the swaps.

The project's flat timing (``make check-flat-timing`` with the ECO's
netlist and SPEF, both levels, every partition instance) at the slow corner
in func mode: setup -17.2 ps at ``u_port6/u_tx_gearbox.g_entry[7].data[7]``
(a scan input inside a partition, TNS -41.3 ps) and hold -12.9 ps at
``u_eject_queue.ready_seen[1]`` (TNS -48.6 ps), both on ``core_clk``,
where the top's register tree and the partitions' trees meet; the register
port's 800 ps crossings keep +9.1 ps. The other corners and shift mode were
still running at hand-in and are not recorded.

The ECO script's hold part was tried on a copy of the routed partition
(margin 8 ps, 226 hold buffers): the legalizer moved none of the locked
cells, 451 nets lost their wires, and incremental global routing passed
with the project's layer settings; the detailed router then began its
first pass with the other wires in place (no violation at 10%), but on one
thread it had covered only 10% of the block in 25 minutes, and the try was
stopped there.

Next: the last setup endpoints (all of their cells already SLVT, or
registers), the two scan-input hold misses and the removal miss by hold
buffers with an incremental detailed routing; design repair in the global
routing hook for the slew misses in the next routing; the ``core_clk``
trunk against the flat clock limits.

Routed-database ECO with wire changes, tried
--------------------------------------------

The ECO script gained the repairs that the group runs called for, each
switched by the top's configuration: drivers of nets over the slew or
capacitance limit take a stronger size of their family (a buffer at the
driving pin where the family has none, such as a partition's output or an
input port), a BUFx2 in front of each endpoint under 8 ps of hold, a delay
cell (HB4xp67) in front of both reset pins of the register clock's
synchronizer for the shift removal miss, and, not run at the top, a clock
buffer at the centroid of a leaf's register clock pins over a slew limit.
Run from the routed database on 14 threads::

    step                      result
    slew, round 1 to 3        522, 30 and 22 drivers over a limit; 485
                              resized (mostly BUFx2 with 24 loads, INVx1,
                              SDFHx1 outputs, AO21x1), 63 buffers
    setup, Vt rounds 1 to 4   320 cells to SLVT; setup -79.8 to -8.0 ps,
                              TNS -2,762.5 to -22.9 ps
    hold                      382 endpoints under 8 ps (worst -8.3 ps); 378
                              buffers, 4 left for their setup slack (under
                              30 ps), 2 delay cells
    legalization              903 cells, 1.8 um at most, no locked cell moved
    nets to route again       2,077

Incremental global routing passed. The detailed router's first pass then
met 0 violations at 10% of the die, 610,722 at 20%, 1,263,439 at 30% and
1,625,788 at 40%, after 30 minutes and at 22 GB; a fresh routing of the
whole top met 12,790 by the same point. It was stopped. On a copy of the
routed partition (226 hold buffers, 451 nets, 12 threads, first pass only)
the same script met 330,081 violations by 30%. With the guides of every
untouched net cleared before the detailed routing (2,833 guides left of
270,235), it again met 330,100 by 30% and 729,598 by 80%, then reported
"checkConnectivity break" on many untouched nets and crashed. The
incremental detailed routing of this OpenROAD, run in a session of its
own on a routed database, does not serve, so these repairs are switched
off (``ATHI_ECO_REROUTE = 0`` makes the script stop if one is asked for)
and wait for the next routing of the top, where the flow can make them
before detailed routing.

Routed-database ECO, flavours only
----------------------------------

The committed form (commit "Top ECO: LVT drivers of nets over the slew or
capacitance limit go to SLVT ...") changes only cell flavours, which keep
every footprint, pin and wire: the LVT drivers of nets over the slew or
capacitance limit go to SLVT, then the failing setup paths' cells as
before. 3 minutes on 8 threads, then fill, final report and GDS (7 minutes)::

    step                      result
    slew, round 1             522 drivers over a limit, 429 LVT ones to SLVT
    slew, round 2             296 drivers still over a limit, none LVT
    setup, Vt rounds 1 to 4   434 cells to SLVT (377, 21, 34, 2); setup
                              -79.8 to -8.0 ps, TNS -2,762.5 to -23.5 ps
    hold                      -7.7 ps, not repaired

A whole sign-off run on its first result failed lvs: 8 wires and vias of
the database, on M2 at scan flops such as
``u_xbar_alloc.g_output[6].u_tx_arbiter.credit_count[5]``, were missing
from the GDS. The ECO session's extraction had reordered the wires of the
database that it then wrote: DEF written from it lost the router's patches
(``RECT`` on M2) that the routed database holds. The ECO now extracts in a
child session that reads the routed database and writes only the SPEF, and
starts the incremental global routing only when it may reroute. The NETS
section of DEF written from its result equals that of the routed database
line for line (1,731,360 lines); only the 863 cells' masters differ. The
earlier form's result had not been through lvs: its decks ran on the GDS
from before the swaps.

Sign-off's first whole run on this result is *Sign-off 5*
(``runs/signoff_5.rst``): 23 checks pass, among them routing, lvs, drc,
sdc, constrained and exceptions; slack, electrical, clocks and ir stay
open. sdc now passes in shift: the transmit reset pins are timed against
``core_clk``, the only clock they reach inside the partition (its view
relates ``tx_rst_n`` to ``core_clk`` alone). While they were timed against
the transmit clocks, those clocks had a path into ``core_clk`` in shift,
and sign-off read every pin timed by a transmit clock, the transmit
outputs and the transmit chains' scan ports too, against ``core_clk``'s
mean arrival (588.8 ps).

Next: the top's next routing, with the repairs that change wires made
before detailed routing: design repair (slew and capacitance) in the
global routing hook, including a buffer tree for the ``test_mode`` port, a
hold margin that covers what the flat check reads worse than the top
alone, clock buffers at the far flops of the crossbar outputs' gated
leaves, and a delay cell ahead of the register clock's reset synchronizer;
the partition's reset bounds in shift, which the flat check composes with
the top's 4 ns input delays; and the ``core_clk`` trunk against the flat
clock limits.

Picture: ``runs/pictures/athi_ll_route_3.png`` (the routed and filled top;
the partitions are drawn from their abstracts).
