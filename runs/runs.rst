Runs
====

Slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the register files
and 3% setup uncertainty. Before the clock tree, clocks are ideal and
parasitics are the placement estimate. Overflow and DRC count are empty until
a run reaches global and detailed routing. Area is the flow's standard cell
and macro area.

.. list-table::
   :header-rows: 1
   :widths: 22 14 11 11 11 8 8 15

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `athi_port synthesis 1 <athi_port_synth_1.rst>`_
     - synthesis
     -
     -
     -
     -
     -
     - 4,569
   * - `athi_port placement 1 <athi_port_place_1.rst>`_
     - placement, repair
     - -106.7
     - -1,400.4
     - -28.2
     -
     -
     - 5,103
   * - `athi_port placement 2 <athi_port_place_2.rst>`_
     - detailed placement
     - -138.8
     - -1,728.0
     - -29.5
     -
     -
     - 5,101
   * - `athi_port placement 3 <athi_port_place_3.rst>`_
     - detailed placement
     - -2.4
     - -2.4
     - -39.0
     -
     -
     - 5,102
   * - `athi_ll placement 1 <athi_ll_place_1.rst>`_
     - placement, repair
     - -299.5
     - -621,253
     -
     -
     -
     - 48,423 (synthesis)
   * - `athi_ll placement 2 <athi_ll_place_2.rst>`_
     - placement, repair
     - -249.0
     - -603,388
     -
     -
     -
     - 48,600 (synthesis)
   * - `athi_port clock tree 1 <athi_port_cts_1.rst>`_
     - global routing, detailed routing stopped
     - -62.5
     - -511
     - +5.1
     - 0
     - stopped (DRT-0255)
     - 5,429 (after the tree)
   * - `athi_port clock tree 2 <athi_port_cts_2.rst>`_
     - global routing, detailed routing stopped
     - -47.1
     - -487
     - +5.0
     - 0
     - stopped (DRT-0255)
     -
   * - `athi_ll clock tree 1 <athi_ll_cts_1.rst>`_
     - global routing (no repair after it)
     - +0.15 (after the tree)
     - 0
     - +5.0
     - 0
     -
     - 47,545 cells (synthesis)
   * - `athi_port route 1 <athi_port_route_1.rst>`_
     - detailed routing, two passes; GDS; sign-off
     - +3.2 (sign-off, func)
     - 0 (func)
     - -4.5 (sign-off)
     - 0
     - 1,085 (router), 14 (deck)
     - 4,391 (sign-off cell area)
   * - `athi_ll route 1 <athi_ll_route_1.rst>`_
     - detailed routing, one pass; GDS; sign-off in groups
     - -1,297 (sign-off, func)
     -
     - -619 (sign-off)
     - 0
     - 32,988 (router)
     -
   * - `athi_port route 2 <athi_port_route_2.rst>`_
     - routed-database ECO, routing again (two passes); GDS; sign-off
     - -8.1 (sign-off, shift); +1.2 (func)
     - -21.7 (shift)
     - -1.1 (sign-off, FF)
     - 0
     - 1,083 (router), 12 (deck)
     - 4,394 (sign-off cell area)
   * - `athi_ll route 2 <athi_ll_route_2.rst>`_
     - global routing (no repair after it); detailed routing, first pass
     - -42.4 (after the tree)
     -
     - +5.0 (after the tree)
     - 15
     -
     -
   * - `athi_port route 3 <athi_port_route_3.rst>`_
     - ECO with hold buffers, routing again (five passes); GDS; sign-off
     - +7.1 (sign-off, func SS); +19.8 (shift)
     - 0
     - +2.9 (sign-off, FF)
     - 0
     - 9 (router), 1 short, 0 (deck)
     - 4,402 (sign-off cell area)
   * - `athi_port route 4 <athi_port_route_3.rst>`_
     - route 3's global routing, the router to its end; GDS; SIGNOFF PASS
     - +7.6 (sign-off, func SS); +19.8 (shift)
     - 0
     - +2.9 (sign-off, FF)
     - 0
     - 0 (router), 0 (deck)
     - 4,402 (sign-off cell area)
   * - `athi_ll grid 1 <athi_ll_grid_1.rst>`_
     - grid rebuilt on route 2's routed database; sign-off's power and IR
     -
     -
     -
     -
     -
     -
   * - `athi_ll place 3 <athi_ll_place_3.rst>`_
     - queue logic held in its pockets; global routing stopped (not kept)
     -
     -
     -
     - 2,918 after 25 extra iterations
     -
     -
   * - `athi_port route 5 <athi_port_route_5.rst>`_
     - rebuilt by make from synthesis, both routings to the router's end; GDS; SIGNOFF PASS
     - +4.6 (sign-off, func SS); +14.4 (shift)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0 (router), 0 (deck)
     - 4,402 (sign-off cell area)
   * - `athi_ll route 3 <athi_ll_route_3.rst>`_
     - register files in one row; global routing with repair on its routes; detailed routing, first pass (stopped)
     - -7.7 (after the tree); -11.3 (global routes, after their repair)
     - -86.4 (global routes)
     - +5.0
     - 0
     - 31,676 (router, first pass)
     -
   * - `athi_ll route 3 <athi_ll_route_3.rst>`_, routed
     - detailed routing to the router's end (eight passes), fill, GDS; sign-off by groups (``--only``)
     - -79.8 (sign-off checks, func SS)
     - -2,763 (func SS)
     - -7.7 (SS, two scan inputs)
     - 0
     - 0 (router), 0 (sign-off's routing check)
     - 8,923 (sign-off cell area)
   * - `athi_ll route 3 <athi_ll_route_3.rst>`_, after its flavour ECO (`signoff_5.rst`_)
     - 863 cells LVT to SLVT, wires kept; fill, GDS; sign-off's first whole run on the routed top
     - -8.0 (sign-off, func SS)
     - -23.5 (func SS)
     - -7.7 (SS, two scan inputs); shift removal -10.3 (FF)
     - 0
     - 0 (router, sign-off's routing), drc and lvs pass
     - 8,923 (sign-off cell area)
   * - `athi_ll grid 2 <athi_ll_grid_2.rst>`_
     - grid of route 4 rebuilt on route 3's routed database; sign-off's power and IR: 1.72% VDD, 1.78% VSS
     -
     -
     -
     -
     -
     -
   * - `athi_port route 5 <athi_port_route_5.rst>`_, reset pins held in shift (`signoff_6.rst`_)
     - route 5's database with the new constraints; SIGNOFF PASS
     - +4.6 (sign-off, func SS); +124.1 (shift)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0
     - 4,402 (sign-off cell area)
   * - `athi_ll route 4 <athi_ll_route_4.rst>`_
     - global routing and its repair, built again after the machine was replaced; worst paths read
     - -40.1 (flow, global routes)
     - -329.8
     - +5.0 (flow)
     - 0
     -
     -
   * - `athi_ll clock tree 2 <athi_ll_cts_2.rst>`_
     - own trunk to the partitions, port buffer; global routing and its repair, the constraints read again on the global routes
     - +10.3 (flow, global routes)
     - 0
     - +4.4 (flow)
     - 0
     -
     -
   * - `athi_ll route 5 <athi_ll_route_5.rst>`_, flavour ECO (`signoff_8.rst`_)
     - clock tree 2 routed in detail, nine passes in 5 h 29 min; flavour ECO, GDS, whole sign-off run
     - -15.1 (sign-off, func SS)
     - -25.8 (flow, ECO)
     - -24.2 (sign-off, FF)
     - 0
     - 0
     - 9,622 (sign-off cell area)
   * - `athi_port route 5 <athi_port_route_5.rst>`_, against the outline goal (`signoff_7.rst`_)
     - rebuilt by make; SIGNOFF PASS with the die area goal
     - +4.6 (sign-off, func SS)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0
     - 4,402 (sign-off cell area)
   * - `athi_port clock tree 3 <athi_port_cts_3.rst>`_
     - where the partition's core_clk latency goes (272.5 to 296.3 ps routed, flat); three clock tree trials
     -
     -
     -
     -
     -
     -
   * - `athi_ll place 4 <athi_ll_place_4.rst>`_
     - the allocator held off the band's east end by a placement blockage; placement only
     - -363.6 (placement, no repair)
     - -52,400
     -
     -
     -
     -
   * - `athi_ll route 5 ECO 2 <athi_ll_route_5.rst>`_
     - buffers, sizes and 315 hold buffers on the routed top, incremental detailed routing; stopped in pass 1 (pass 0 alone 124 minutes)
     - -10.7 (flow, ECO, before rerouting)
     - -10.7 (flow, ECO)
     -
     -
     - 10,480 (router, after pass 0)
     -
   * - `athi_ll route 5, M2 trial <athi_ll_route_5.rst>`_
     - global routes with M2 adjustment 0.40, detailed routing's first pass only
     -
     -
     -
     - 0
     - 33,956 (router, after pass 0; route 5 37,339)
     -
   * - `athi_port clock tree 4 <athi_port_cts_4.rst>`_
     - clock tree trials from route 5's placement: a BUFx12f root buffer and gate clusters of 4 within 10 um take the latest register from 324.6 to 304.5 ps on placement wires; not routed
     -
     -
     - -3.7 (flow, after the tree's repair)
     -
     -
     -
   * - `athi_ll clock tree 3 <athi_ll_cts_3.rst>`_
     - the top placed with the east blockage; tree from the band's middle without the builder's balancer, gates sized and split; global routing and its repair
     - -15.9 (flow, global routes)
     - -42.0
     - -4.1 (flow)
     - 0
     -
     -
   * - `hand-off 1 <handoff_1.rst>`_
     - make handoff of route 5 after its flavour ECO (Sign-off 8) and of the partition's route 5 (Sign-off 7), 24 views in 25 minutes
     -
     -
     -
     -
     -
     -
   * - `athi_port route 6 <athi_port_route_6.rst>`_ (`signoff_9.rst`_)
     - the link mends, built from synthesis with clock tree 4's settings; both routings to the router's end; GDS; SIGNOFF PASS
     - +7.4 (sign-off, func SS)
     - 0
     - +2.7 (sign-off, FF)
     - 0
     - 0 (router), 0 (deck)
     - 4,467.5 (sign-off cell area)
   * - `athi_ll route 6 <athi_ll_route_6.rst>`_ (`signoff_10.rst`_)
     - the top on route 6's views from synthesis; detailed routing in 1 h 46 min; flavour ECO, Sign-off 10 FAIL; second rerouting ECO with the register port's clear and final ECO, Sign-off 13 OPEN on one hold end (`signoff_13.rst`_); final ECO with two clock buffers to SLVT, Sign-off 14 OPEN on the throughput goal alone (`signoff_14.rst`_)
     - -25.6 (Sign-off 10, SS); +1.2 (Sign-off 13 and 14)
     - -255.4 (Sign-off 10); 0 (Sign-off 13 and 14)
     - -7.0 (Sign-off 10, FF); -1.8 (Sign-off 13, FF); +1.0 (Sign-off 14, FF)
     - 0
     - 0 (router), 0 (deck)
     - 9,877.1 (Sign-off 10 cell area); 9,881.9 (Sign-off 14)
   * - `athi_port route 7 <athi_port_route_7.rst>`_ (`signoff_12.rst`_)
     - the load cancel (F6), built from synthesis with route 6's flow; both routings to the router's end; GDS; SIGNOFF PASS
     - +7.1 (sign-off, func SS)
     - 0
     - +5.0 (sign-off, FF)
     - 0
     - 0 (router), 0 (deck)
     - 4,452.0 (sign-off cell area)
   * - `hand-off 2 <handoff_2.rst>`_
     - make handoff of athi_port route 7 (Sign-off 12) and of athi_ll route 6 after its ECOs (Sign-off 14), 24 views in 16 minutes
     -
     -
     -
     -
     -
     -
   * - `rebuild 1 <athi_ll_rebuild_1.rst>`_
     - make from an empty build folder, in two sessions: both partitions and the top to detailed routing, then ``make signoff`` over the kept folder; both levels' databases with the SHA-256 of Sign-off 12 and Sign-off 14; athi_port SIGNOFF PASS, athi_ll SIGNOFF OPEN on the throughput goal alone
     - +1.2 (sign-off, func SS)
     - 0
     - +1.0 (sign-off, FF)
     - 0
     - 0 (router), 0 (deck)
     - 9,881.9 (top, sign-off cell area)

Function runs (the testbench, coverage, mutants and models) are recorded in
`mutants_1.rst`_, `mutants_2.rst`_, `mutants_3.rst`_ and in the
specification's protocol model section, and the uniform forwarded workload
against the throughput goal in `forwarding_throughput_1.rst`_. The flat clock check of both levels
after their trees is `clock_check_1.rst`_, the sign-off of the first routed pass
of both levels is `signoff_1.rst`_, and that of the partition after its ECO is
`signoff_2.rst`_, the top's first whole run with the partition's third
routing is `signoff_3.rst`_, the partition rebuilt by ``make`` is
signed off again in `signoff_4.rst`_, and the routed top's first whole run,
after its flavour ECO, is `signoff_5.rst`_. The partition signed off again with
its reset pins held in shift, and the routed top's constraint checks on the
same terms, are `signoff_6.rst`_. The top's next power grid, tried on route 3's
database rebuilt with it, is `athi_ll_grid_2.rst`_ (after `athi_ll_grid_1.rst`_).
The partition against its outline goal is `signoff_7.rst`_, and the top of
route 5 after its flavour ECO is `signoff_8.rst`_. The partition with the link mends (route 6) is
signed off in `signoff_9.rst`_, and again with the bench's new checks in
`signoff_11.rst`_. The top of route 6 after its flavour ECO is
`signoff_10.rst`_, and the mutant checks of the link mends are
`mutants_4.rst`_. Three trial changes aimed at the throughput goal are
`forwarding_throughput_2.rst`_. The partition with the load cancel is signed
off in `signoff_12.rst`_, and the top after its second rerouting ECO and
final ECO is `signoff_13.rst`_, and with the hold fix in that final ECO
`signoff_14.rst`_, whose views `handoff_2.rst`_ hands off. Both levels
rebuilt by ``make`` from an empty build folder, the top from route 6's RTL,
and signed off again with the project's checks, are `athi_ll_rebuild_1.rst`_.

.. _athi_ll_rebuild_1.rst: athi_ll_rebuild_1.rst
.. _mutants_1.rst: mutants_1.rst
.. _mutants_2.rst: mutants_2.rst
.. _mutants_3.rst: mutants_3.rst
.. _forwarding_throughput_1.rst: forwarding_throughput_1.rst
.. _clock_check_1.rst: clock_check_1.rst
.. _signoff_1.rst: signoff_1.rst
.. _signoff_2.rst: signoff_2.rst
.. _signoff_3.rst: signoff_3.rst
.. _signoff_4.rst: signoff_4.rst
.. _signoff_5.rst: signoff_5.rst
.. _signoff_6.rst: signoff_6.rst
.. _signoff_7.rst: signoff_7.rst
.. _signoff_8.rst: signoff_8.rst
.. _signoff_10.rst: signoff_10.rst
.. _signoff_11.rst: signoff_11.rst
.. _mutants_4.rst: mutants_4.rst
.. _forwarding_throughput_2.rst: forwarding_throughput_2.rst
.. _signoff_12.rst: signoff_12.rst
.. _signoff_13.rst: signoff_13.rst
.. _signoff_14.rst: signoff_14.rst
.. _handoff_2.rst: handoff_2.rst
.. _signoff_9.rst: signoff_9.rst
.. _athi_ll_grid_2.rst: athi_ll_grid_2.rst
.. _athi_ll_grid_1.rst: athi_ll_grid_1.rst
