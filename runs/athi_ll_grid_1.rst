athi_ll grid 1: top grid and feed points against the IR limit
==============================================================

The routed database of *athi_ll route 2* with its supply wires and pins
removed and the grid built again by ``pdngen`` from the committed
``flow/athi_ll/pdn.tcl``, then sign-off's ``power,ir`` groups on it through a
copy of ``signoff/athi_ll.toml`` that names this database. Signal wiring is
untouched, since the grid changed only on V1 (the rails' cut pitch), M8 and
M9, and the top routes signals on M1 to M7. Regenerated with the grid file of
*athi_ll route 2*, the database had the same count of supply shapes on every
layer.

Cause
-----

Sign-off's IR check of *athi_ll route 2* read 8.8% on VDD and 13.3% on VSS
against the top's 2%. Its resistances for M7 to M9 are 0.401 ohm a square,
so a 1.6 um strap has 0.25 ohm per um. Each bump was one 1.6 um feed point
on a single M9 strap, 100 um from the next strap of its net, and M8 carried
the current across the columns in 1.6 um straps at a 10.8 um pitch for the
pair (15% of the height for each net). The worst VSS point was the western
injection queue register file at x = 10.7 um, 65 um from the first VSS
column at x = 75 um. No VSS column lies west of it.

Changes
-------

- M8 at a 5.4 um pitch for the pair (1.1 um apart), twice the straps. The
  kit allows at most 2 um of width and needs 1 um beside a wide strap, so M8
  cannot gain much more.
- Three M9 straps under each bump column, 6 um apart. ``pdngen`` dropped the
  straps of a bundle at 2.6 and 3 um pitches and kept those at 6 um.
- Each bump taken as a 16 um pad on its three straps, with feed points every
  3 um along them (15 a bump, ``scripts/bump_sites.py``), in place of one
  point (doc/plan.rst, Power grid and IR drop).
- The rails' V1 cut pitch raised to 0.216 um (as in the partition, see
  *athi_port route 3*). It is not what moved the drop.

Results
-------

Power 391.87 mW at TT in all three runs (the partitions at the 39.13 mW of
*Sign-off 2*).

============================================  ========  ========
grid and feed points                          VDD       VSS
============================================  ========  ========
route 2 grid, one point a bump                8.80%     13.27%
M8 doubled, three M9 straps, one point        5.17%     8.02%
the same, pad feed points                     3.40%     5.91%
committed grid (V1 pitch too), pad points     3.40%     5.92%
============================================  ========  ========

The worst VSS points are still the two western injection queue register
files (41.4 and 40.8 mV with the committed grid), and the partitions' supply pins see 15 to 25 mV on
VSS and 11 to 24 mV on VDD. A hand estimate of M8 alone at the west end
(1.2 mA per um of width over the block's height, 52 straps of the net in
parallel, fed from one side over 65 um) gives about 12 mV, nearly all of the
top's 14 mV. The limit is not met. With this bump assumption a further
reduction needs a VSS column nearer the west end, which the chip's bump map
decides, or less current there.

Not checked
-----------

The new M8 and M9 shapes have not been through sign-off's drc. The
flow's floorplan stage built this grid without error in *athi_ll place 3*,
which did not reach detailed routing.
