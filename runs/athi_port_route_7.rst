athi_port route 7: the partition with the load cancel
=====================================================

The mend of design review F6 adds a flop and a few gates to ``tx_link`` and
``xbar_if`` (commit 5cbeca0), so the partition was built again from
synthesis with the flow of *athi_port route 6*, unchanged: the steps of
``make athi_port-final`` and ``make athi_port-abstract`` at the committed
thread counts, into a work folder of their own that then replaced
``build/athi_port``. The top's detailed routing ECO ran beside it at 14
threads for the whole run, so the minutes below are about twice those of a
run alone.

==========================  ==========  =======================================
stage                       minutes     result
==========================  ==========  =======================================
synthesis to placement      7           as route 6
clock tree, repair          4
global routing              5           no overflow
detailed routing            about 60    no violation
routed-database ECO         1           3 nets split for slew (``test_mode``
                                        among them), 178 hold buffers
global routing again        4
detailed routing again      58          5 passes, no violation
fill, final report, GDS     5           setup +9.18 ps, TNS 0 (flow's
                                        report); 5,631 um2, 56% of the core
views, one corner a session 2
==========================  ==========  =======================================

Passes of the routing after the ECO::

    pass                 violations
    0                    9,683
    1                    1,102
    2                    657
    3                    8
    4                    0

The ECO read setup +12.2 ps and hold -5.6 ps on the extracted wires before
its repairs. The new LEF differs from route 6's only in the extent of the
threshold-implant obstructions (x up to 111.557 um instead of 111.809 um), so
its pins and the top's routing against them are unchanged, and the top of
route 6 takes the new views and GDS as they are.
