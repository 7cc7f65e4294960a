athi_ll clock tree 3: the top's tree from the band's middle, balanced by the project
=====================================================================================

Why
---

Sign-off 8 (route 5, clock tree 2) read ``core_clk`` flat at 797.6 ps of
insertion and 174.6 ps of skew against 595 and 100. Its latest top register,
read flat on the sign-off netlist and parasitics at the slow corner, is clocked
through the port buffer (37.5 ps), twelve of the tree builder's delay buffers
(delaybuf_173 to 184, 310.8 ps in all) at the root of the ungated registers,
eight tree levels and the leaf (698.5 ps at the clock pin). The builder's
latency balancer had delayed those registers to its tree of clock gates, whose
branches it delays among themselves as well, and the slowest gated branch set
everything: ``u_xbar_data.g_output[3]``'s ICGx1 drove the wire to its gated
tree's root at 224 ps of slew (88.2 ps for the gate, 83.1 ps for the buffer
after it). The partitions' pins were then delayed to the top's registers by
the balancing step (eight BUFx2 in front of each column buffer).

What changed
------------

``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, ``flow/cts_balance.tcl``,
``flow/athi_ll/clock_trunk.tcl`` and ``flow/athi_ll/config.mk``:

- the trunk's channel run goes in before the tree, and the builder's tree
  starts from a BUFx24 in the band's middle; the port's BUFx24 drives the
  channel's wire itself (clock tree 2 had a BUFx16f below the port buffer and
  another at the band, 94 ps together);
- every clock gate is an ICGx5 (``ATHI_CLOCK_GATE_SIZES``), whose clock input
  has the capacitance of the x1;
- a gate whose registers spread over more than 60 um gets a clone for each
  40 um square they stand in (``ATHI_CLOCK_GATE_SPLIT``): 23 gates, 60 clones;
  the widest were ``g_output[3]`` (280.2 um) and ``g_output[7]`` (271.2 um);
- the builder balances nothing (``-no_insertion_delay``), so it takes the
  gates as registers in one tree;
- the balancing step sets the median target once, in its first round, and a
  group whose driver also feeds a gate or another tree buffer gets its chain
  beside the driver, in front of its own registers, ending in a BUFx12;
- a root chain between the band's middle and the builder's tree, sized after
  the tree (``ATHI_ROOT_CHAIN_CELL``), for a tree earlier than the
  partitions' flops.

Trials
------

Each from the top placed with the east blockage (place 4's settings, rebuilt
at this commit in ``build/athi_ll_ct3``; the floorplan check passes at 279.3,
142.4), through the flow's clock tree step without its timing repair
(``ATHI_CTS_SKIP_REPAIR``). Before balancing, in ps, as the flow's own step
reads it (placement wires, slow corner, no derate). After balancing, read in an
OpenROAD session of its own with the 5% late derate; partition flops are the
pin's arrival plus the slow view's 247 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 22 10 32

   * - trial
     - top registers before balancing, min / median / max
     - balancing buffers
     - after balancing
   * - 1: band root, ICGx5, builder's balancer
     - 550.2 / 723.9 / 812.1 (125 builder delay buffers)
     - 677
     - 698.2 to 812.0; the partitions' pins delayed to 448 to 482
   * - 2: as 1, ``-no_insertion_delay``
     - 433.7 / 541.3 / 815.7
     - 1,159, 1,732, 2,200
     - target 538.7, 578.3, 625.6 ps in three rounds; stopped
   * - 3: as 1, gates split
     - 430.0 / 568.4 / 648.3
     - 538
     - not read
   * - 4: as 2, gates split, target set once
     - 434.1 / 534.1 / 600.3
     - 1,360
     - 509.2 to 667.1
   * - 6: as 4, chains beside mixed drivers
     - 434.1 / 534.1 / 600.3
     - 1,213
     - 508.8 to 580.5 (p10 517.6, median 532.2, p90 568.5); partition flops
       497.9 to 535.0, pins 250.9 to 288.0 undelayed

What they show:

- The builder's balancer is what made the top late: in trial 1 the ungated
  registers still take eleven of its delay buffers (260 ps) at their root.
- Without it (trial 2), the balancing step's median target rose 40 to 47 ps a
  round, since raising the early groups raised the median.
- Without the balancer the builder puts gates and registers on the same
  leaves (``clkbuf_leaf_247``: six flops and the gate of ``g_output[2]``).
  In trial 4 the chain for those six flops went in front of the leaf and
  delayed the gated branch, already the latest, by 95 ps. In trial 6 it goes
  beside the leaf.
- A trial with clock gate pins kept out of the balancing groups (trial 5)
  gave the same counts as trial 4: ``all_registers`` does not list them.
- The latest register of trial 6 (580.5 ps) sits behind the gate of
  ``g_output[6]``; 129 ps of every path is the channel (port buffer, BUFx16f
  below it and BUFx16f at the band driving 46 fF at 69 ps), which the flow
  run below replaces with the port buffer and one BUFx24.

The flow run takes trial 6 with that channel.

Global routing hook: electrical repair
--------------------------------------

``flow/athi_ll/grt_repair.tcl`` now runs the resizer's design repair on the
global routes for the nets over 80% of the slew or capacitance limit only,
every other net held by ``set_dont_touch``. Tried on trial 1's tree (timing
repair left out): 496 nets, repaired with 919 buffers in 423 nets and 136
resized cells in 734 s, through all 65,984 nets, where the full design repair
had reached 8,000 nets in 12 minutes (*athi_ll route 2*).

Flow run
--------

``ct3``: the top placed at this commit (``make athi_ll-place``'s stages in a
work folder of their own, 13 minutes, synthesis identical to route 5's), then
the clock tree step with its repair (8 threads, 40 minutes) and global routing
with its hook (14 threads). Against clock tree 2 (route 5) at the same points:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - clock tree 2 (route 5)
     - clock tree 3
   * - clock gates
     - 633 ICGx1
     - 633 ICGx5 and 60 clones
   * - delay buffers, builder and balancing step
     - 185 and 404
     - 0 and 1,213
   * - top registers before balancing, min / median / max (flow, ps)
     -
     - 414.8 / 514.8 / 581.0
   * - partition flops (pin plus 247 ps, flow)
     - delayed to the median register group
     - 493.9 at the latest, no column delayed
   * - top registers after the step's repair, read with the 5% late
       derate, min / p10 / median / p90 / max (ps)
     - 681 / 692 / 730 at p10 / p50 / p90 (experiment 2 of clock tree 2)
     - 489.7 / 498.5 / 512.9 / 549.3 / 561.2
   * - partition pins, late derate (ps)
     - 416 to 436 (experiment 3 of clock tree 2)
     - 232.2 to 269.3
   * - setup after the tree's repair (flow)
     - +2.4 ps
     - -70.2 ps (59 endpoints, TNS -512 ps)
   * - hold buffers after the tree
     - 4,319
     - 1,429

The first global routing of this tree (14 threads) met no overflow, with
1,291,441 um of wire against route 5's 1,227,222 and M2 at 38.8% against
34.9%. Before its repair, setup was -114.1 ps (TNS -2,740 ps) and hold
-27.9 ps. The electrical repair took 486 nets over 80% of either limit to
33 pins over the slew limit, all on ``test_mode`` and the cells it drives
(``u_port4/test_mode`` at 1,631 ps): the port is held constant in both
modes, and the resizer leaves a constant net alone. That run was stopped
before its timing repair, and ``test_mode`` now gets a buffer tree of the
hook's own (``ATHI_STATIC_PORTS``): on placement wires its loads then see
44 to 145 ps. Put in ahead of the resizer's repairs, the tree stopped the
next run with EST-0104 (inconsistent parasitics state), so it goes in
after them.

The worst setup endpoints after the tree's repair are the transmit
arbiter's ``room`` registers of output 7 (-70.6 ps on placement wires),
reached from ``select_valid[7]`` over 200 um of wire through five
repeaters; clock skew takes 62 ps of that path.

The run again with that order (14 threads, 56.5 minutes for the stage)
ends as follows on the global routes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow's constraints, slow and fast corners)
     - clock tree 2 (route 5)
     - clock tree 3
   * - global routing
     - no overflow, 1,227,222 um, M2 34.9%
     - no overflow, 1,291,441 um, M2 38.8%
   * - before repair: setup, hold, TNS
     - -42.0 ps, -42.5 ps, -717.2 ps
     - -114.1 ps, -27.9 ps, -2,740 ps
   * - electrical repair
     - none
     - 923 buffers in 423 nets, 141 resized; 33 pins left over the slew
       limit, all on ``test_mode``, which its own tree then takes
   * - timing repair
     - 246 buffers, 701 resized, 485 hold buffers
     - 308 buffers, 1,117 resized (804 to another Vt), 19 hold buffers
   * - after repair: setup, hold, TNS
     - +18.2 ps, +1.8 ps, 0
     - -15.9 ps, -4.1 ps, -42.0 ps

Setup is not met on the global routes, as it was with clock tree 2; the
repair ended at ``g_output[3].u_tx_arbiter.room[6]`` (47 endpoints at its
end). The slack after the ``test_mode`` tree and the final incremental
routing was not broken down by path in this session. Its database
(``build/athi_ll_ct3``, ``5_1_grt.odb``) is the input of the next detailed
routing.

Not run: detailed routing (a session of its own at about five hours), the
flat clock check on routed wires, sign-off.

