athi_ll route 1: first routed top
=================================

The top's clock tree database of *athi_ll clock tree 1* (built against the
partition views from its clock tree stage), global routing without the
flow's repair after it, then detailed routing with 9 threads.

The first attempt ran the router with its stock 64 passes. The first pass
took about 70 minutes and ended with 32,988 violations; the second had
reached 20% with 29,241 after 33 minutes, which put the whole run far beyond
the session, and it was stopped. The router was then run for its first pass
only (``DETAILED_ROUTE_END_ITERATION=0``, on the command line), for a first
routed database, however dirty, on which GDS and the full sign-off could
run. The same first pass, 89 minutes::

    [INFO DRT-0199]   Number of violations = 32988.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    350      0    409      0    146      0      8      0
    EOL                  0   2397      0    313      0    280      0     32      0      8      0      0
    Metal Spacing      158    936      0   1817      0   1418      0    129      0     94      0      6
    Recheck             16   2879      0   1767      0    679      0    383      0    195      0     32
    Short                0   3036     90    567     12    644     40    177     47    351     13      0
    eolKeepOut           0  11343      0   1086      0    871      0    216      0     42      0      0

Most of them are on M2 (end-of-line keep-out 11,343, shorts 3,036), in the
band between the partitions, where the crossbar, the allocator and the mesh
queues stand at a placement density of 0.40. The partition, routed to its
second pass, is at 1,085 (*athi_port route 1*).

The GDS merges the routed partition's GDS (placement D) into each of the
eight instances. The flow's final report, with its own extraction and its
stock supply analysis, gave a worst drop of 3.46% on VDD and 3.77% on VSS;
sign-off's IR check, fed from the bump sites, is in *Sign-off 1*.

The next pass needs a top that the router can finish: the band's M2 use
and the first pass's 70 to 90 minutes, against the partition's 35 to 50,
are the figures to bring down, and the top's tree is to be rebuilt against
the routed partition's views (``core_clk`` tree 213 to 247 ps in the slow
view, against the 265 ps that the balancing step assumed).
