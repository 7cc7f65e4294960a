Sign-off 5: the routed top's first whole run
============================================

*athi_ll route 3* routed to the router's end, after its flavour ECO
(``flow/athi_ll/route_eco.tcl``: 429 LVT drivers of nets over the slew or
capacitance limit and 434 cells of failing setup paths to SLVT, every wire
kept; the NETS section of its DEF equals the routed database's), fill,
final report and GDS, at commit "Top ECO: extraction in a child session
...", with the partition of *athi_port route 5* (signed off in *Sign-off
4*). ``signoff run signoff/athi_ll.toml -j 11 --record``, started at 04:00
beside the project's flat checks: 82 minutes, 56 of them in drc and 82 in
the timing audits that sdc, constrained and exceptions share.

**SIGNOFF FAIL athi_ll**: 23 checks passed; sdc and levels failed, each
only on its own pending row, which had nothing left to fail (every item of
both passed); ir, slack, clocks and electrical are open. The two rows are
removed, and ``--only levels`` then passes (``build/signoff/athi_ll-levels``).

==============  ==========================================================
check           result
==============  ==========================================================
lock, design,   pass
structure,
equiv, rtl
bench,          pass (56 bench items; 100% lines and branches; mutants
coverage,       caught with three survivors noted, as in
mutants,        ``runs/mutants_3.rst``)
gatesim
size            pass (cells inside the partitions not counted)
crossings       pass
placement,      pass
macros, grid
power           pass, 391.8 mW at TT (each partition at its own run's
                39.14 mW)
parasitics,     pass
corners
routing         pass: no router or checker marker, no short, no open net
lvs             pass: the GDS's metal and vias traced to the cells' and
                partitions' pins (asap7 has no LVS deck)
drc             pass on the 275 of the die's 1,372 windows that the deck
                ran on (237,234 markers in 18 rules that stock blocks break
                too, not judged)
slack           open: func setup -8.0 ps at SS (5 of 19,770 endpoints,
                TNS -23.5 ps); hold -7.7 ps at SS, -4.8 ps at TT, -2.9 ps
                at FF (``scan_in[5]`` and ``scan_in[6]`` into ``u_port0``);
                shift removal -10.3 ps at FF and -6.4 ps at TT (2 of 6
                endpoints, ``u_reg_reset`` from ``reg_rst_n``)
electrical      open: slew over 0.32 ns on 1,028 pins at SS (2,414 before
                the ECO's driver swaps), 232 at TT, 207 at FF, worst
                1.295 ns at a load of the ``test_mode`` port (15 loads
                across the band from one input buffer); capacitance over
                46.08 fF on 13 flop outputs, 74.0 fF at worst
ir              open: 3.42% on VDD (23.9 mV at ``u_port1``), 3.86% on VSS
                (27 mV at the west injection queue's register file),
                against 2%
sdc             every item passes, shift too (the only failure was the
                stale pending row); the transmit reset pins are now timed
                against ``core_clk``
constrained,    pass
exceptions
clocks          open: clock slew 109.1 ps against 60 at TT on 44 of 8,229
                clock pins, at ``u_xbar_data.g_output[7].flit_register``;
                port skew and the other items pass
levels          pass but for its stale pending row: the partition's run of
                route 5 (*Sign-off 4*) is a PASS on this GDS and RTL
goals           pass
==============  ==========================================================

The worst setup path (``timing/func/SS/setup.rpt``): from
``u_xbar_alloc.inject_grant_class[0]`` through seventeen cells, all SLVT
but the registers, to ``u_xbar_alloc.s1_grant[67]``. The launching flop's
clock arrives at 650.0 ps and the capturing flop's at 547.5 ps, both on the
top's register tree behind its nine balancing buffers: 102.5 ps of skew
against the path, 42 ps of it from one buffer of the tree's first level
(``clkbuf_1_0_1_core_clk_regs``, 57.9 ps against 35.6 ps on the capture
side). The data path is 889 ps::

    point                                          arrival (ns)
    core_clk at u_xbar_alloc.inject_grant_class[0]  0.650
    QN (SDFHx1, LVT)                                0.724
    OR4x2, AO21x1, AOI211x1, ... AND5x1 (SLVT)      1.396
    AOI21x1 driving 20.6 fF (225 ps slew)           1.480
    NOR3x1 at s1_grant[67]/D                        1.539
    required (capture 547.5 ps + period, less       1.531
    uncertainty and setup, with 38.9 ps of CRPR)
    slack                                          -0.008

The hold misses are the two scan inputs that reach the partition's pin
from the port's input buffer with no other cell, and the removal misses
are the register clock's reset pin reaching its synchronizer 10 ps before
the flop's clock does at FF. All three want a buffer or delay cell, which
needs rerouting (*athi_ll route 3*, "Routed-database ECO with wire changes,
tried").

The project's checks on this run's netlist and parasitics
----------------------------------------------------------

Each on the netlists and SPEF of this run (the top's) and of *Sign-off 4*
(the partition's), both levels flat with the partition's netlist in all
eight instances:

======================  ======================================================
check                   result
======================  ======================================================
check-clocks, slow      ``core_clk`` insertion 711.1 ps (limit 595), 280.1 ps
                        inside a partition (250), skew 178.9 ps (100): miss;
                        lane clocks 202.7 ps, skew 22.9 ps; transmit clocks
                        111.4 ps, skew 10.1 ps; ``reg_clk`` 203.8 ps
check-flat-timing,      setup -17.2 ps (``u_port6/u_tx_gearbox.g_entry[7].``
func, slow              ``data[7]/SI``), hold -12.9 ps
                        (``u_eject_queue.ready_seen[1]/D``)
func, typical           setup +100.3 ps, hold -10.6 ps (same endpoint)
func, fast              setup +167.2 ps, hold -16.7 ps
                        (``u_inject_queue.in_data[112]/D``, TNS -1,126 ps)
shift, slow             recovery -4,268.2 ps at
                        ``u_port4/g_lane_reset[0].u_lane_core_reset.stage1``
                        (the partition's 800 ps bound to its synchronizers'
                        reset pins, set in every mode, against the top's
                        4 ns input delays in shift); hold -317.3 ps at
                        ``u_port5/u_rx_deskew.rd_count[15]/D``, not yet read
shift, typical, fast    recovery -4,004.3 and -3,860.1 ps; hold -246.4 and
                        -210.5 ps, same endpoints
check-gray, slow        48 Gray buses in 8 instances: worst delay 156.1 ps
                        (bound 500), skew 112.4 ps (limit 250): pass
check-figures           partition utilization 50.7% placed, 55.2% routed;
                        six channels of 6.48 um; IR drop 0.81% (partition)
                        and 3.86% (top), 4.67% against 3%: miss
======================  ======================================================

``make check-slvt``: partition 5.4%, the top's own cells 10.0% (5,985 of
59,959), both levels 6.4% of 281,503 cells, against 32%.
``make scan-flush-athi_ll`` on the ECO's database: 68 of 68 chains, 57,127
flops, 46,774 shift cycles, pass.

The shift misses of the flat check, read
----------------------------------------

The partition's constraints keep the 800 ps bounds from its reset pins and
to its synchronizers' reset pins in every mode, while the top's time the
reset pins in shift as synchronous inputs at the 4 ns scan budget; flat,
the two meet at the partitions' synchronizers (recovery -4,268 ps).

As a trial, not committed, the partition's constraints were given the
top's treatment in shift (each reset pin a synchronous input at 4 ns:
``core_rst_n`` and ``tx_rst_n`` against ``core_clk``, ``rx_rst_nL`` against
its lane clock; the bounds only outside shift), and the partition alone
was run through ``signoff run signoff/athi_port.toml --only
slack,sdc,constrained,exceptions --out build/signoff/athi_port-shiftreset``:
constrained and exceptions pass; shift removal misses by 93.1 ps at SS at
``g_lane_reset[1].u_lane_core_reset.stage1`` from ``rx_rst_n1`` (20 of 22
endpoints) and shift hold by 39.1 ps at ``u_rx_deskew.rd_count[11]`` from
``rx_rst_n2`` (16 endpoints); sdc asks for a ``[[timing.port]]`` entry for
the reset pins in shift. In test mode a lane's reset pin reaches
``core_clk`` registers through the bypass of ``u_lane_core_reset``, so a
delay against the lane clock alone counts ``core_clk``'s later arrival as
hold. The same path gives the flat check's shift hold miss of 317.3 ps at
``u_port5/u_rx_deskew.rd_count[15]``: the top times ``pN_rx_rst_nL``
against the lane clock, whose registers see their clock about 500 ps
before the partitions' ``core_clk`` registers. The lane reset pins want a
delay against ``core_clk`` as well (``-add_delay``) at both levels, and the
partition's bounds the top's form; both change the partition's signed-off
constraints, so they wait for its next run. The flat check in shift at
the slow corner with that trial's constraints had no setup miss (the
recovery miss gone), and hold misses of 380.6 ps (removal at
``u_port5/g_lane_reset[3].u_lane_core_reset.stage2``) and 317.3 ps (at
``rd_count[15]`` as before), both from the lane reset pins.
