athi_port route 2: routed-database ECO, routed again
====================================================

Placement D of the partition (*athi_port route 1*), its first routed
database, through the routed-database ECO of ``flow/route_eco.tcl`` and then
through the flow's global and detailed routing again, with the files of commit
"Routed-database ECO stage for the partition, fill into the register files'
strips, top logic spread over the band".

The ECO
-------

From the first routed pass's sign-off (*Sign-off 1*), on the extracted
wires of the routed database (slow and fast corner):

- before: worst setup +6.2 ps, worst hold -3.8 ps (flow's constraints);
- max slew: 100 pins over 320 ps, up to 384.7 ps, all on two nets: ``net2778``
  and ``net2945``, each a BUFx10 with 90 and 78 loads;
- 11 scan ports with no buffer: ``scan_in[3..6]``, ``scan_out[0..2]``,
  ``scan_out[4..7]``.

The ECO put a BUFx2 at each of the 11 ports and split the loads of the two
nets into 8 and 7 groups of at most 12, each behind a BUFx4f at its centre.
43 instances were new or moved by the detailed placer (10.2 um of
displacement in all, 0.8 um at most).

The resizer was not used for this. With the extracted wires as its only
parasitics it warned that it had no estimate (EST-0027), fell back to wire
load models and repaired nothing; after ``estimate_parasitics
-global_routing`` followed by the extracted wires it reported no slew
violation at all; and ``insert_buffer`` stopped with SIGFPE in the detailed
placer (``pointOffMacro``). The changes are therefore made in the database
directly.

Routing again
-------------

The first attempt kept the routing of untouched nets (``global_route
-start_incremental``, wires removed on the 92 nets of changed instances,
``-end_incremental``, ``detailed_route``). The router's first pass on that
database ran at the speed of a first pass from guides alone and counted
330,620 violations at 30%; a test with no change at all, ``detailed_route``
on the unchanged routed database, ran its first pass at the same speed. This
router does not take a routed database further, so the ECO now removes every
signal wire and writes its placement as the tree stage's database, from which
the flow's global routing (with its repair at both corners) and detailed
routing run again.

Global routing of the repaired placement (9 minutes, the flow's repair after
it at both corners): no overflow; M2 36.4%, M3 37.9%, M4 15.6%, M5 5.5%,
M6 2.4% in use, as in *athi_port route 1*; no setup violation; 8 hold
buffers for 7 endpoints. The layer adjustments were those that the
floorplan stored (the platform's 0.25): a file of the flow's own given to
this run was not read, since the floorplan stage is where the flow reads it.

Detailed routing, two passes (``DETAILED_ROUTE_END_ITERATION=1`` on the
command line, 8 threads, 79 minutes; the committed configuration runs the
router to its end)::

    pass 0: 9,645 violations (25.6 minutes)
    pass 1: 1,083 violations (46.7 minutes)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    Corner Spacing       0      1      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0     36      0     12      0      1
    EOL                  0     50      0     12      0      6      0      0      0
    Metal Spacing        3     14      0    195      0     15      0      7      0
    Recheck              5    174      0    147      0     16      0      0      0
    Short                0     19      1     31      0      3      0      0      0
    eolKeepOut           0    279      0     34      0     22      0      0      0

The same two passes as *athi_port route 1* (9,561 and 1,085), so the ECO
cost nothing in routability. A first run with 12 passes was stopped in its
third, whose first 10% took 5 minutes: each pass walks the whole block, so
the passes after the second take about as long as the second, and the
stock 64 passes would not fit a session. Finding why a pass takes 25 to 47
minutes on 27,600 nets (11.8 GB) is the next step for this block.

Fill placed 34,934 cells, 467 more than in *athi_port route 1*, in the eight
strips beside the register files (``flow/fill_strips.tcl`` removed 8
placement blockages first).

Picture: ``runs/pictures/athi_port_route_2.png``. Sign-off of this database:
*Sign-off 2*.
