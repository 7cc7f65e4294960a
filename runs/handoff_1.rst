Hand-off 1: both levels from their best routed databases
========================================================

``make handoff HANDOFF_THREADS=4`` wrote the views of *athi_port route 5*
(*Sign-off 7*, SIGNOFF PASS) and of *athi_ll route 5* after its flavour ECO
(*Sign-off 8*, SIGNOFF FAIL with slack, electrical and clock slew open) into
``build/handoff``, at commit "athi_ll route 5 signed off after its flavour
ECO ...". The top's views had not been written from a routed database before.
The run took 25.4 minutes beside clock tree trials of both levels.

================  ============  =======  ==========================================
level, step       minutes       memory   result
================  ============  =======  ==========================================
athi_port         0.2           0.5 GB   netlist, sign-off's parasitics copied
netlist
athi_port SDC     1.8, 1.4      1.5 GB   func and shift
athi_ll netlist   0.5           1.1 GB   69,712 of 69,712 signal nets routed,
and LEF                                  sign-off's parasitics copied
athi_ll SDC       6.9, 5.5      3.4 GB   func setup -15.1 ps, TNS -25.8 ps with
                                         the project's constraints
athi_ll Liberty   2.8, 2.7,     1.7 GB   slow, typical, fast
                  3.4
================  ============  =======  ==========================================

Every file of ``MANIFEST`` (1,096 MB in all):

==========================  ===========  ==========================  ===========
file                        MB           file                        MB
==========================  ===========  ==========================  ===========
``athi_ll.odb``             192.7        ``athi_port.odb``           75.2
``athi_ll.gds``             172.7        ``athi_port.gds``           38.1
``athi_ll_*.spef`` (3)      153.7 each   ``athi_port_*.spef`` (3)    43.9 each
``athi_ll.v``               9.3          ``athi_port.v``             3.7
``athi_ll_*.lib`` (3)       2.2 each     ``athi_port_*.lib`` (3)     0.5 each
``athi_ll_func.sdc``,       0.8 each     ``athi_port_func.sdc``,     0.6 each
``athi_ll_shift.sdc``                    ``athi_port_shift.sdc``
``athi_ll.lef``             0.6          ``athi_port.lef``           0.1
==========================  ===========  ==========================  ===========

The partition's 12 files have the same SHA-256 as those of its earlier
hand-off. The top's netlist is byte for byte the flow's ``6_final.v``, and
its GDS and database are copies of the flow's files.

Run names in the manifest
-------------------------

The manifest named a level's run only through the newest commit older than
its database. For the top that is "athi_ll route 5: the router ends with no
violation ... ECO and sign-off not run before hand-in", because the ECO ran
after that commit and the record of it came later. For the partition it is
"Route 4 built again to global routing ...", because the partition was
rebuilt inside *athi_ll clock tree 2*. Neither names the run or its
sign-off.

``flow/handoff/runs.tsv`` now gives the run and sign-off names, keyed by the
SHA-256 of the database and of the sign-off report, and ``manifest.py``
writes them with the report's verdict and the checks that did not pass::

    athi_ll    athi_ll route 5 after its flavour ECO   Sign-off 8  FAIL
               not passed: ir, slack, clocks, electrical, record
    athi_port  athi_port route 5, rebuilt by make in   Sign-off 7  PASS
               athi_ll clock tree 2

The manifest step was seen to fail on three bad inputs: the global-routing
database of *athi_ll clock tree 2* ("no row of flow/handoff/runs.tsv names
the run that built ..."), the partition's sign-off folder given for the top
("Sign-off 8 is named for athi_ll, but .../athi_port/report.json did not
read ..."), and a copy of the top's report with one byte added ("... is not
the report of Sign-off 8"). The first top run ended in the manifest step,
because its records had been written before the record format changed.

Clock tree paths of the top's Liberty views
-------------------------------------------

``write_timing_model`` ends a clock's tree at the partitions' clock pins and
leaves out the partitions' own trees, so the lane and transmit clocks, which
clock no register of the top, were given the wire to the partition's pin::

    pin p0_rx_lclk0   min_clock_tree_path   0.28174 / 0.28172   (rise / fall)
    pin p0_tx_pclk    max_clock_tree_path   0.13050 / 0.13051

``timing_model.tcl`` now writes every clock pin's paths again from
``report_clock_latency -include_internal_latency`` with the derates
removed, as the model is timed. On ``core_clk`` and ``reg_clk``, whose
latest and earliest registers are the top's own, the values are unchanged,
which checks the method. Slow corner, max rise:

===================  ==============  ==============  =====================
clock                before (ps)     after (ps)      flat, *Sign-off 8*
===================  ==============  ==============  =====================
``core_clk``         747.0           747.0           797.6
lane clocks (32)     0.2 to 0.3      163.4 to 166.7  202.8 at most
transmit clocks (8)  0.1             92.4            111.5 at most
``reg_clk``          186.2           186.2           250.1
===================  ==============  ==============  =====================

The flat figures carry the driving cell and the 5% late derate, and the
partition as its netlist. Read in OpenSTA with the written constraints, the
partition's slow view and the driving cell, the top gives 797.6, 183.3
(``p0_rx_lclk0``), 100.8 (``p0_tx_pclk``) and 250.1 ps. Without the
driving cell and the derate it gives the view's 747.0, 166.7 and 186.2 ps.

Checks
------

* Every view of both levels is present and listed, and ``make handoff``
  ends without error.
* ``athi_ll_slow.lib``, ``_typical.lib`` and ``_fast.lib`` load in ``sta``:
  2,687 pins (2,685 signal bits and the two supply pins, as in the
  partition's views), 42 clock pins, 1,417 setup, 1,300 hold and 1,293
  clock-to-output arcs. ``core_clk`` max rise is 747.0, 566.8 and 464.1 ps
  at slow, typical and fast.
* The top's netlist links with the partition's netlist in eight instances.
  ``flow/checks/clock_tree.tcl`` on the handed-off netlists and parasitics
  gives ``core_clk`` 797.6 ps (277.8 in a partition, skew 174.6 ps), the
  figures of ``make check-clocks`` on *Sign-off 8*.
* The top's netlist, slow parasitics and written constraints with the
  partition's slow view give, at the slow corner, func setup -15.1 ps (TNS
  -25.8 ps) and hold -18.7 ps, shift setup +32.6 ps and hold -18.7 ps, the
  figures of *Sign-off 8*.
* The top's LEF is a block of 485.136 by 278.91 um with 2,685 signal pins.
  The top's GDS holds ``athi_port`` placed eight times and the register file
  cell empty.
* The manifest names both runs, both databases and both sign-off runs.

Not checked: the written constraints at the typical and fast corners, the
Liberty views of the top in a timing run of their own against a chip
netlist, the LEF in a floorplan, and DRC or LVS of the copied GDS (they are
the files that *Sign-off 7* and *Sign-off 8* read). The manifest check has no
case in ``tests/cases``.

After this run, the manifest step also accepts a database that no row of
``flow/handoff/runs.tsv`` knows when its run is named on the command line
(``HANDOFF_RUN_athi_ll``), so that a release run can be handed off. That
path was not run here.

