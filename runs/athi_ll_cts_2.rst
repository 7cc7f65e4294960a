athi_ll clock tree 2: the project's own trunk to the partitions
================================================================

Why
---

Two results of earlier runs point at the top's ``core_clk`` tree:

- *athi_ll route 4*: 13 of the 15 failing endpoints on the global routes
  run from ``mesh_ej_ready[3]`` into eject queue register files clocked
  157 ps before the reference register that the port budgets count from.
- Sign-off 5 (route 3): flat insertion 711.1 ps against 595 and skew
  178.9 ps against 100. Left to the tree builder, the partitions' pins came
  at 310 to 350 ps on placement wires and at about 430 ps routed (711.1
  less 280.1 inside the partition).

What changed
------------

``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, ``flow/cts_balance.tcl``, the
new ``flow/athi_ll/clock_trunk.tcl`` and ``flow/athi_ll/config.mk``:

- a BUFx24 at the ``core_clk`` pin (``ATHI_CLOCK_PORT_BUFFER``), from which
  the tree builder builds the top's register tree;
- the partitions' ``core_clk`` pins held off the tree builder
  (``ATHI_TRUNK_PINS``) and driven afterwards by a trunk of BUFx16f:
  one beside the port buffer, one at the band after the 138 um of the
  channel, one in the middle of each half of the band, one for each column
  of partitions, which drives the pin of the partition above and of the one
  below; the cross-bar runs 19 um north of the band's middle
  (``ATHI_TRUNK_OFFSET``);
- the balancing step's target for ``core_clk`` is the later of the median
  register group and the latest partition's flops (trunk arrival at the
  pin plus 247 ps, the slow view's longest clock tree path), in place of a
  fixed 580 ps; it delays each column's buffer and each early register
  group up to it;
- the clock-slew split no longer takes a hardened block's clock pin for a
  register's.

Experiments
-----------

Run on a copy of the top placed against early partition views: written
from the partition's first routing (before its ECO) with clock wires
estimated on M5, slow corner, 5% derates. They are experiments, not the
flow's run: the script (kept outside the repository) runs the tree stage's
hooks without timing repair and reads the latencies with placement wires
and, after a global routing without repair, with the global routes.
Latest arrivals in ps, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - experiment
     - partition pins
     - top registers, p10 / p50 / p90
     - register files
   * - 1: trunk of BUFx12 every 60 um, no port buffer, placement wires
     - 402.5 to 403.7 (natural 384 at the last trunk buffer)
     - 630.1 / 635.8 / 644.1
     - 630.6 to 645.1
   * - 2: BUFx24 at the port, BUFx16f every 140 um, cross-bar through the
       band's middle, placement wires
     - 434.4 to 435.7 (natural 250 to 265)
     - 681.4 / 692.5 / 730.5
     - 683.7 to 693.3
   * - 2 on its global routes
     - east 441.8 to 447.9, west 520.8 to 523.7
     - 707.6 / 724.1 / 765.7
     - 706.8 to 731.3
   * - 3: as 2, cross-bar 19 um north, placement wires
     - north 416.3 to 417.5, south 434.9 to 436.1
     - 681.4 / 692.5 / 730.5
     - 683.7 to 693.3
   * - 3 on its global routes
     - 430.1 to 463.9
     - 708.0 / 726.3 / 764.2
     - 717.0 to 725.5

What they show:

- Without a buffer at the pin, the port's driving cell (the constraints'
  BUFx2) drove the whole root net: the first buffers switched 120 to
  158 ps after the edge, and the port's slew was 180 ps. With the BUFx24
  it is 39 ps and 19 ps.
- The trunk alone brings the partition pins to 250 to 265 ps on placement
  wires, against 310 to 350 ps from the tree builder (*athi_ll clock
  tree 1*). They are then delayed to the top's registers, so the trunk
  itself no longer sets the insertion.
- The top's register tree does. In experiment 2 a register behind a clock
  gate is reached through the port buffer (39 ps), the builder's root
  (80 ps more, on a long wire from the port), six of the builder's own
  delay buffers (156 ps), four tree levels, the leaf, the ICGx1 gate
  (87 ps) and the gated tree. The flow bars ICG cells from repair, so every
  gate stays at x1.
- With the cross-bar through the band's middle, it crossed the register
  file row, whose obstruction covers M1 to M4, and on the global routes the
  western partitions came 75 ps after the eastern ones. North of the row the
  spread is 34 ps, of which 19 ps is the southern pins' longer branch.
- The register files now come with the registers: 717 to 726 ps against a
  median register at 726 ps on the global routes (route 4: 157 ps early).

Flow run
--------

The flow itself, on the partition rebuilt on 2026-12-22 (it reproduced
*athi_port route 5* again: 1,013 hold buffers after its tree, 118 in its
ECO, setup +5.47 ps in the final report; its slow view's longest
``core_clk`` tree path is 248.1 ps): ``make athi_ll-place``, then ``make
athi_ll-cts`` (8 threads, 38 minutes) at commit "Top clock: a BUFx24 at the
core_clk pin ...", then global routing with its repair (``do-5_1_grt``,
14 threads, 35 minutes). Against *athi_ll route 4* at the same points:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow's constraints, slow and fast corners)
     - route 4
     - clock tree 2
   * - balancing delay buffers
     - 35
     - 404 (the partitions' four column chains among them)
   * - clock-slew splits
     - 7
     - 6
   * - after the tree's repair: setup, hold
     - -1.5 ps, +5.0 ps
     - +2.4 ps, +5.0 ps
   * - hold buffers after the tree
     - 2,728
     - 4,319
   * - global routing
     - no overflow, M6 35.8%
     - no overflow, M6 35.6%, 1,227,222 um
   * - on the global routes before repair: setup, hold, TNS
     - -59.9 ps, -28.1 ps, -1,230 ps
     - -42.0 ps, -42.5 ps, -717.2 ps
   * - after repair on the global routes: setup, hold, TNS
     - -40.1 ps, +5.0 ps, -329.8 ps
     - +18.2 ps, +1.8 ps, 0
   * - repair on the global routes
     - 249 buffers, 799 resized, 485 hold buffers
     - 246 buffers, 701 resized (475 of them to another Vt)

Setup on the global routes is met for the first time at the top; the worst
endpoints are the allocator's ``s1_grant`` registers (+18.2 ps at
``s1_grant[63]``), and nothing from ``mesh_ej_ready`` is among the 20
worst. The hold repair ended with RSZ-0064 (not every endpoint within its
5 ps margin).

Latest arrivals on the global routes, read from ``5_1_grt.odb`` in a
session of its own (slow corner): partition pins 435.3 to 448.3 ps (north
435 to 440, south 444 to 448); top registers p10 702.9, p50 725.2, p90
767.3, from 685.9 to 823.4 ps; register files 718.0 to 747.9 ps. With the
slow view's 213 to 248 ps inside a partition, the partitions' flops span
about 648 to 696 ps, so ``core_clk`` as a whole spreads over about 175 ps
(648 to 823), of which the top's own registers take 137. The flat insertion
is therefore still over 595 ps, now set by the top's register tree rather
than by the trunk; the flat check has not been run on this tree, since it
reads a routed netlist and its parasitics.

In that session the constraints were read again on the global routes, and
hold showed -13.0 ps on mesh inputs of the injection queue
(``u_inject_queue.in_data[*]``), where the repair in the flow, with the
constraints as read after the tree, had left +1.8 ps. Port budgets count
from the register nearest the mean arrival, and the flow's repair on the
global routes now reads the constraints again before it starts
(``flow/athi_ll/grt_repair.tcl``). Global routing with its repair was run
again with that from the same ``4_cts.odb`` (14 threads, 36 minutes):
before repair setup -54.4 ps, hold -42.5 ps, TNS -927.4 ps; after it setup
+10.3 ps, hold +4.4 ps, TNS 0 (246 buffers, 899 resized, 655 of them to
another Vt, 705 hold buffers). This second ``5_1_grt.odb`` is the one to
route.

Not done in this run: detailed routing (about four hours at 14 threads),
the ECO and sign-off. The databases are in the build cache only.

Next
----

- Detailed routing from the second ``5_1_grt.odb``, the ECO, finish and
  the whole sign-off.
- The register tree's latency: the tree builder's root 80 ps behind the
  port buffer on a long wire, six of its delay buffers (156 ps) and the
  x1 clock gates (87 ps a gate, ICG cells barred from repair) are where the
  595 ps goes.
- The 19 ps between the north and south partitions of a column: one
  buffer each for the two branches would even them.

Picture: ``runs/pictures/athi_ll_cts_2.png`` (the placed top after the
tree).
