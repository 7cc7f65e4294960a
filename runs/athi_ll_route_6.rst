athi_ll route 6: the top on route 6's partition
===============================================

The machine had been replaced and held no build, and the link mends change
the partition's views, so the top was built again from synthesis on the views
of *athi_port route 6* (commit d7be484): ``make athi_ll-cts`` at 8 threads,
then ORFS's ``grt`` at the 14 threads of ``TOP_ROUTE_CORES``, with the global
routing hook (``flow/athi_ll/grt_repair.tcl``). The top's RTL and flow are
those of *athi_ll clock tree 3*. Detailed routing followed in the next
session, from the saved global routes.

==========================  ==========  =======================================
stage                       minutes     result
==========================  ==========  =======================================
synthesis to placement      12          floorplan check PASS, crossbar and
                                        allocator at (279.4, 142.4) um, 36.8 um
                                        from the band's middle
clock tree, repair          27          633 gates at ICGx5, 23 split into 50
                                        more, 1,201 balance buffers (target
                                        514.2 ps); setup -21.5 ps after 608
                                        repair buffers, 1,404 hold buffers
global routing and hook     34          no overflow, 1,283,851 um, M2 38.7%;
                                        setup +0.2 ps, hold -0.3 ps after 872
                                        electrical, 263 timing and 300 hold
                                        buffers
==========================  ==========  =======================================

Against *athi_ll clock tree 3*, built on route 5's partition views, the tree's
repair ends at -21.5 ps instead of -70.2 ps and the global routes at +0.2 ps
and -0.3 ps instead of -15.9 ps and -4.1 ps, with the same routing load (M2
38.7% against 38.8%). The hook's electrical repair left 46 pins over the
slew limit on the global routes and none over the capacitance limit. ``make athi_ll-check`` passes on this placement, in both modes of the
constraint check as well.

Detailed routing
----------------

ORFS's ``do-5_2_route`` at 14 threads on ``5_1_grt.odb`` (commit e0ceb55),
beside one thread of function runs (the top's bench and mutants, then a
helper's bench builds):

==========  ======  ======  ======  ======  ======  ======  ======
pass        0       1       2       3       4       5       6
==========  ======  ======  ======  ======  ======  ======  ======
minutes     26      37      24      13      4       0.2     1
markers     37,903  7,351   5,454   293     2       2       0
==========  ======  ======  ======  ======  ======  ======  ======

The router ended with no violation in 1 h 46 min (21 h 53 min of CPU, 22.9
GB at most): 1,144,959 um of wire and 953,268 vias. Route 5 took 5 h 29 min
for about as many first-pass markers (37,339); it ran beside other jobs, and
its first pass alone took 99 minutes.

The routed-database ECO in the configuration of that commit (flavours only)
read setup -38.8 ps (TNS -505.3 ps) and hold -7.0 ps on the extracted wires.
It moved 6 LVT drivers over the slew limit, 65 cells of failing paths and 2
launching registers to SLVT, for setup -25.6 ps, and fill, final report and
GDS followed (6 minutes). That database is *Sign-off 10*.

Routed-database ECO with rerouting
----------------------------------

*Sign-off 10* left three allocator registers (``out_pool[9]``,
``inject_grant_class[0]`` and ``[1]``) 18 to 26 ps short into endpoints
clocked 60 to 90 ps earlier, 16 hold endpoints and 7 slew pins. The top's
ECO now reroutes (commit 1f2037f): it runs from the database before the
flavour ECO, at 14 threads, as ``make athi_ll-route`` has it::

    step                       result
    early clocks               3 registers to a BUFx2 one balance delay
                               upstream (ATHI_ECO_CLOCK_MOVES)
    slew, rounds 1 to 3        11 drivers over a limit: 9 resized, 3 buffers
    setup, flavours            65 cells and 1 register to SLVT
                               (out_pool[9] kept at LVT: its hold at FF
                               would be -0.9 ps); setup -12.8 ps, TNS -32.5
    hold                       45 endpoints under 3 ps, 45 buffers
    nets rerouted              133 (59 cells new, resized or moved)

The incremental detailed routing ended with no violation in 1 h 44 min at
14 threads (first pass 27 minutes, 5,400 markers; 3,700 after the second
and third passes, 3 after the fourth): 1,145,181 um of wire and 954,064
vias. Fill, final report and GDS followed (7 minutes). Like route 5's ECO 2,
the first passes visit the whole die, so the ECO costs about as much as the
routing itself.

This database is **not signed off**: the session's time ran out before
``signoff run`` could be started on it, and the flow's final report writes
no timing. What stands for it is the ECO's own timing before rerouting
(setup -12.8 ps at SS on ``g_output[0].u_tx_arbiter.room[3]`` and
``inject_grant_valid`` into ``s1_grant[63]`` and ``[79]``, no slew or
capacitance pin over its limit, hold buffered to 3 ps) and the router's
clean end.

The next round was tried in timing only, on *Sign-off 10*'s database and
parasitics (OpenSTA in the flow's session, not a flow step): the same three
moves plus ``inject_grant_valid`` to ``clkdelay_net_239``,
``g_output[0].u_tx_arbiter.room[3]`` to ``clkdelay_net_335`` and a BUFx2
behind ``s1_grant[63]`` on its own leaf net (a later capture, 41 ps of
setup slack out of it) read setup +0.8 ps at SS, with hold from the moved
registers at FF 11.8 to 30.7 ps. It needs another incremental routing.

Second rerouting ECO, with the register port's clear
----------------------------------------------------

The mend of design review F7 gives the register port's ``request_in`` and
``request`` an asynchronous clear, and the mend of F6 changes only the
partition (*athi_port route 7*). Route 6's database was therefore brought to
the mended RTL by the same ECO, run again from the database before any ECO
(commit ed1a9b8, 14 threads), beside the partition's run for most of its
time:

==========================  ==================================================
step                        result
==========================  ==================================================
before the ECO              setup -38.8 ps (TNS -505.3 ps), hold -7.0 ps
request clear               both flops made anew as DFFASRHQNx1 under the
                            names of the new synthesis, cleared by an AO22
                            of ``test_mode``, ``core_rst_n`` and the reset
                            synchronizer's second stage; ``reg_clk`` chain 80
                            to 78 flops
early clocks                6 registers (the three of the first ECO, then
                            ``inject_grant_valid``, ``g_output[0]``'s
                            ``room[3]`` and a later clock for
                            ``s1_grant[63]``): setup -20.3 ps
slew, rounds 1 to 3         11 drivers over a limit: 9 resized, 3 buffers
setup, flavours             65 cells to SLVT, ``out_pool[9]`` kept at LVT
                            (its hold at FF would be -0.9 ps): setup -2.0 ps,
                            TNS -3.3 ps
hold                        45 endpoints under 3 ps, 45 buffers
nets rerouted               152 (68 cells new, resized or moved)
==========================  ==================================================

The incremental detailed routing ended with no violation in 2 h 54 min
(passes: 5,369, 3,757, 3,720, 35, 4, 3, 3, 0 markers): 1,145,281 um of wire
and 954,168 vias. Fill, final report and GDS followed (7 minutes), the GDS
with the partition of route 7. The first ECO's database was not signed off:
its sign-off was stopped after 37 minutes to give its cores to this run.

A sign-off run on this database (``signoff run signoff/athi_ll.toml -j 12``,
stopped after 26 minutes, once its timing and layout checks had reported)
read func setup -5.0 ps at SS on four endpoints, TNS -16.1 ps, with hold,
slew, capacitance, equivalence with the new synthesis, LVS, routing and IR
drop passing::

    u_xbar_alloc.out_pool[9]          -> g_output[3].u_tx_arbiter.room[6]   -5.0 ps
                                      -> room[3], room[2]                   -4.6, -4.3 ps
    u_xbar_alloc.inject_grant_valid   -> s1_grant[79]                       -2.2 ps

and failed ``macros``: the database still held route 6's partition master,
whose blanket obstructions end at x = 111.809 um against 111.557 um in route
7's LEF. Every cell between those registers is SLVT already.

Final ECO
---------

``flow/athi_ll/final_eco.tcl`` (commit bfa93b5) runs after the rerouting
ECO and before fill. It swaps the two launch registers to SLVT, which keeps
their wires, and replaces the partition master with the one of the present
LEF after checking its outline and every pin. OpenSTA on the stopped run's
parasitics, with the block's SDC and no derates, gave:

==================================  ==============  ==============
figure                              LVT             SLVT
==================================  ==============  ==============
setup from ``out_pool[9]``, SS      +26.9 ps        +38.5 ps
hold from ``out_pool[9]``, FF       +27.3 ps        +23.3 ps
setup from ``inject_grant_valid``   +11.4 ps        +28.6 ps
hold from ``inject_grant_valid``    +43.7 ps        +38.0 ps
==================================  ==============  ==============

Two SLVT clock buffers for the same registers (``eco_clock_0`` and
``eco_clock_3``) were tried in the same session and moved nothing there, so
they were left out. Fill, final report and GDS followed.

*Sign-off 13* on this database: setup met (+1.2 ps at SS), hold -1.8 ps at FF
on one scan input (``out_pool[9]`` into ``s1_grant[26]/SI``), every other
check passing but the throughput goal (``runs/signoff_13.rst``).
