athi_port route 5: the partition rebuilt by make from synthesis
===============================================================

The machine had been replaced and held no build, so the partition was built
again from the committed files with the committed steps: ``make
athi_port-cts`` (4 threads), then the three lines of ``athi_port-route``
(routing, ``flow/route_eco.tcl``, global and detailed routing again) at the
12 threads that ``PORT_ROUTE_CORES`` now pins, the flow's finish and ``make
athi_port-abstract``. Commit "Shift mode: reset pins timed as synchronous
inputs ...". Unlike *athi_port route 4*, whose ECO started from route 2's
two unfinished passes, the ECO here started from a routing run to its end,
as ``make`` does it.

==========================  ==========  =======================================
stage                       minutes     result
==========================  ==========  =======================================
synthesis to placement      12
clock tree, repair          7           setup +0.5 ps, hold +5.0 ps with 1,013
                                        buffers
global routing              8           no overflow
detailed routing            88          5 passes, no violation
routed-database ECO         1           11 port buffers, 2 nets split for
                                        slew, 118 hold buffers (307 instances
                                        new or changed, 2.7 um at most)
global routing again        8           no overflow
detailed routing again      103         5 passes, no violation
fill, final report, GDS     4           setup +5.47 ps, TNS 0 (flow's report)
views, one corner a session 3
==========================  ==========  =======================================

Both detailed routings ran beside the top's first detailed routing pass on
14 threads (*athi_ll route 3*), so their minutes are longer than alone.
Passes::

    pass                 first routing    after the ECO    minutes (after the ECO)
    0                    9,561            9,873            31.1
    1                    1,085            1,098            40.8
    2                    654              664              18.9
    3                    3                11               10.9
    4 (guide tiles)      0                0                0.9

Before the ECO, on the extracted wires of the first routing: setup +10.2 ps
and hold -3.6 ps (both corners), and 65 pins over the 320 ps slew limit (at
most 380 ps, the loads of one BUFx10 with 90 of them). The ECO's hold step
buffered the 118 endpoints under 6 ps whose setup slack was at least 40 ps,
and left two (``u_port_regs.wdata[6]`` and ``[7]``, setup 31.6 ps).

The partition's views written from this routing differ from those of its
clock-tree database, on which *athi_ll route 3* was placed and its tree
built. Final minus clock-tree view, first entry of each table, in ps (``scripts/lib_compare.py``)::

    arc                                  slow: mean (range)        fast: mean (range)
    core_clk to outputs (187)            -31.5 (-85.9 to +5.1)     -15.8 (-48.5 to +2.0)
    core_clk setup at inputs (116)       +19.3 (-19.3 to +49.5)    +11.8 (-17.2 to +23.0)
    core_clk hold at inputs (113)        -15.3 (-47.6 to -0.7)      -7.7 (-23.1 to -0.2)
    tx_pclk to outputs (133)             -19.3 (-34.4 to +6.3)      -8.6 (-14.4 to +3.0)
    clock tree path, max (6)              -3.2 (-14.0 to +0.8)      -1.3 (-6.7 to +0.2)

The routed partition's outputs come up to 49 ps earlier at the fast corner,
so hold on the top's paths out of the partitions is worse on the final
views than the top's tree repair saw; the abstract LEF is the same in both.

Picture: ``runs/pictures/athi_port_route_5.png``. Sign-off: *Sign-off 4*.

Rebuilt on a new machine
------------------------

On 2026-12-22 the machine was replaced and ``make athi_port-abstract`` built
the partition again from synthesis to its three views at the committed thread
counts (4 for the stages to the tree, 12 for routing and its ECO), in 67
minutes of wall time with nothing else running. It came out as before: 1,013
hold buffers after the tree, 118 in the routed-database ECO, the flow's final
report at setup +5.47 ps and TNS 0, and 0 antenna violations. The routed
database was not run through ``signoff`` again; the partition's sign-off
stays *Sign-off 6*.
