athi_port route 6: the partition with the link mends
=====================================================

The partition was built from synthesis with the RTL of the link restart,
transmit and lane reset, and extra ALIGN mends (commit c1fb1ca for the RTL,
with the constraints of 22adef2), on a new machine with an empty build
folder: ``make athi_port-abstract`` at the committed thread counts (4 to the
tree, 12 for both routings and the ECO). The flow settings are those of
*athi_port clock tree 4* (BUFx12f root buffers, register file clock clusters
of 4), built here for the first time.

==========================  ==========  =======================================
stage                       minutes     result
==========================  ==========  =======================================
synthesis to placement      10          51% utilization at global placement
clock tree, repair          3           1,294 hold buffers (route 5: 1,013)
global routing              5           no overflow
detailed routing            34          5 passes, no violation
routed-database ECO         1           11 port buffers, ``test_mode`` split
                                        for slew, 139 hold buffers
global routing again        4           no overflow
detailed routing again      36          5 passes, no violation
fill, final report, GDS     5           setup +11.25 ps, TNS 0; hold -1.55 ps
                                        (flow's report, fast corner)
views, one corner a session 3
==========================  ==========  =======================================

Passes of the routing after the ECO::

    pass                 violations    minutes
    0                    9,475         8.8
    1                    1,146         13.2
    2                    756           8.9
    3                    13            4.8
    4 (guide tiles)      0             0.3

The flow's final report ends at 5,646 um2 of design area (56% of the core),
and its one hold miss is a write data pin of the retry buffer's low register
file (``u_retry_buffer.u_low.u_mem``, from ``u_tx_staging`` entry 6), whose
library hold time is 50 ps on a typical-only model.

The views were written after a second start of the same ``make``: the restore
of an unchanged RTL file gave it a newer date than the synthesis, so ORFS
began the flow again from synthesis. That run was stopped in its clock tree
step, the dates of the routed stages were set back in order, and ORFS's
``finish`` and the three view runs were made from the routed database as
before. The routed database is the first run's.

Picture: ``runs/pictures/athi_port_route_6.png``.
