athi_ll place 3: mesh queue logic held in its pockets (not kept)
================================================================

An experiment on the overflow of *athi_ll route 2*, run from the top's
floorplan to global routing in a scratch folder, with the grid of
*athi_ll grid 1* and the routed partition's views of *athi_port route 2*.
Its changes to the floorplan were not kept.

Cause looked at
---------------

Global routing of *athi_ll route 2* left 15 gcells over by one track, all
horizontal and all at x = 68 to 76 um, over the ejection queue's eastern
register file column. Over a column only M6 runs east to west, since the
register files block M1 to M4, and the two files of a column leave 12.6 um
of the band's 82.9 um free above, below and between them. Cell area by
10 um of x in that placement showed each queue's logic away from its pocket
(the space between its two columns, which both columns' pins face):

=============  ==============================  ==========================
queue          pocket (x, um)                  logic placed (x, um)
=============  ==============================  ==========================
injection      14.8 to 29.8                    mostly 70 to 150
ejection       52.9 to 67.8                    0 to 30 and 40 to 110
=============  ==============================  ==========================

so the 212 pins of every register file were wired across columns.

Change tried
------------

Pockets widened from 15.12 to 30.24 um, and each queue's cells held in its
pocket by an inclusive region during global placement (``dbRegion``,
``dbGroup``). The detailed placer stopped on the regions with cell padding
(SIGSEGV in ``PlacementDRC::checkPadding``), so a PRE_DETAIL_PLACE hook
removed them after global placement. The logic then sat in its pockets
(injection 14.8 to 44.9 um, ejection 68.0 to 98.1 um).

Result
------

Global routing (the flow's stage with its repair left out) overflowed in
9,161 gcells after 5 extra iterations and 2,918 after 25, against 52 after
25 in *athi_ll route 2*, all at x = 90 to 115 um, over the ejection queue's
eastern column. It was stopped there. With the queues' logic in the
pockets, everything the west end sends east crosses that column: the
injection queue's flits towards the crossbar, the ejection queue's writes
from it, and the crossbar buses of ``u_port0`` and ``u_port4`` from west of
it. The free placement had spread that traffic better.

What follows
------------

The columns themselves stand in the band's east-west wiring at its busiest
end. A floorplan with the register files out of that path (along the
band's edges, or further east beside the crossbar's inputs) is the next
thing to try; the band's east end holds almost no logic.
