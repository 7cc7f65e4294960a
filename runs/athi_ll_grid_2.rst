athi_ll grid 2: the band's grid, the bump columns and the partitions' pins
=========================================================================

*Sign-off 5* read 3.42% on VDD and 3.86% on VSS at the top against its 2%.
This record finds where the drop sits and sets the grid of the top's next
routing. The routed database of *athi_ll route 3* was given new grids and
feed points, keeping its signal wiring. The trials solved the grid with
OpenROAD's ``analyze_power_grid`` as the ir step of *Sign-off 5* had run it
(its script, with the database and the feed points swapped), so that each
trial took two minutes. The grid chosen was then judged by sign-off itself.

Where the drop was
------------------

Two places held it. The first was the partitions, 12.7 to 23.9 mV on VDD
against 2 to 7 mV in the top's rows around them. The grid analysis joins an
instance to the grid at the middle of each of its supply pin shapes
(``generatePolygonsFromITerms`` in OpenROAD's ``src/psm/src/ir_network.cpp``:
one terminal node at the centre of each pin rectangle, all tied to one node
that draws the instance's current). A partition's supply pins are 17 whole M6
stripes, so its 39.1 mW entered the top's grid on one line down the
partition's centre, through the few M7 straps near it. In the silicon the
partition draws it along every stripe.

The second was the band's west end, where the register files, the queues and
the allocator draw the most current per area of the die: 20 to 27 mV on
cells there, VSS being worst because its first bump column stood at
x = 75 um. With every layer group in turn made near ideal in the solver, on
the grid with a column at each edge and the pins in pieces (2.97% on VDD),
the drop fell to 1.05% with M5, M6 and their vias ideal (1.36% with M6 and
V5 alone, 1.73% with M5 and V4 alone), to 1.91% with M8, 1.97% with M7 and
its vias, 2.03% with M1 to M4, and 2.56% with M9. The band's M5 and M6, the
partition's widths at a 5.4 um pitch, carried the most of it.

Trials
------

Power 391.9 mW at TT, the instance powers of *Sign-off 5* in every trial.

=========================================================  ======  ======
grid, feed points and partition pins                        VDD %   VSS %
=========================================================  ======  ======
A: route 3's grid, rebuilt                                  3.42    3.86
A with each partition's supply pins in 10.8 um pieces       3.09    3.72
B: bump columns of each net 50 um apart (25 um array)       2.28
B with the pins in pieces                                   2.13
E: 11 columns edge to edge (46.9 um), pins in pieces        2.97    3.26
F: E, M8 2 um at 6 um, M6 0.544 um, M7 at 5.4 um            2.06    2.32
G: F with route 3's bump columns                            2.18    2.69
H: F with M6 at a 2.7 um pitch                              1.88    1.95
J: F with M7 at a 2.7 um pitch                              1.80    1.95
K: J with M6 at 0.416 um and a 2.7 um pitch                 1.72    1.78
=========================================================  ======  ======

A rebuilt from the committed grid gave *Sign-off 5*'s figures to the
hundredth, so the trials start from the same network. Five M9 straps of
2 um under each pad, 3 um apart, were tried too; ``pdngen`` left out the
straps nearer than 6 um to each other, as in *athi_ll grid 1*, and the feed
points then missed them.

Choice
------

The committed grid is K (``flow/athi_ll/pdn.tcl``):

- bump columns about 50 um apart from one edge of the core to the other,
  VDD on both edges (11 columns, 46.9 um apart), each 16 um pad wholly
  inside the block; ``scripts/bump_sites.py`` writes the matching feed
  points;
- M8 at 2 um on a 6 um pitch for the pair, the kit's widest;
- M7 (0.544 um) and M6 (0.416 um) pairs at a 2.7 um pitch, twice as dense as
  before. The top routes almost nothing on M7 (0.44% of it in route 3).
  On M6, which carries much of the band's east-west wiring (32.2% in
  route 3), the straps take about a third of the tracks in place of an
  eighth; global routing of the next run shows whether that costs overflow;
- the partition's abstract gives its supply stripes in 10.8 um pieces
  (``ATHI_SUPPLY_PIN_PIECE``, ``flow/write_abstract.tcl``). The union of the
  pieces is the stripe, the partition's GDS and timing views are unchanged
  (the three Liberty views were written again and are identical).

J would take less of M6 and left 0.05 points on VSS, too little for a new
placement.

Sign-off on the chosen grid
---------------------------

The routed database of route 3 written out as DEF, read again with the
partition's new abstract, its supply wiring removed and the committed
``flow/athi_ll/pdn.tcl`` run on it; then ``signoff run`` on a copy of
``signoff/athi_ll.toml`` naming that database, ``--only power,ir``:

    check    result  figure
    power    pass    391.72 mW at TT (44 items)
    ir       pass    VDD 1.72% (12.0 mV), VSS 1.78% (12.5 mV) against 2%

The run fails only on the ``athi_ll:ir`` row of ``signoff/pending``, which
has nothing left to fail on this database; the row stays until the routed
top of the next run passes. The figures equal trial K's, so the trials and
sign-off solve the same network.

``pdngen`` warned 560 times (PDN-0110) that it put no via between M6 and M7
where an M7 strap's edge overlaps the end of an M6 strap by 6 nm, at the west
edge of each partition column (x = 9.18, 127.98, 246.78 and 365.58 um). Those
straps are joined by the vias of their other crossings.
