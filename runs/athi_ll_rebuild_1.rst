Rebuild 1: both levels rebuilt by make, the top from route 6's RTL
==================================================================

``make signoff`` on a clean checkout of commit 4eb2f12 ended with exit code 2
after 524 minutes. The partition's steps passed, and ``athi_ll-final`` failed
after 327 minutes, so the top's sign-off, its scan flush and the checks on
both sign-offs had no database::

    FAIL athi_ll-final 10:21:28 to 15:48:31, 327 min
    FAIL signoff-athi_ll 15:48:31 to 16:23:04, 35 min
    SIGNOFF FAIL athi_ll (not signed off): 7 passed; failed: gatesim, equiv, ...

That flow synthesized the top from the present RTL, which holds the register
port's clear (F7), on the views of the present partition (route 7, with the
load cancel of F6), and placed and routed it anew. The top's database of
record is route 6, synthesized from the RTL of commit e0ceb55 on the views of
partition route 6, and its ECO settings name route 6's nets and instances
(``clkdelay_net_559``, ``clkdelay_1111``, ``static_test_mode_net_1`` and
others). A new build holds many of the same names on other objects, so the
clock moves could take a register's clock from an unrelated net without an
error, and the steps stop only where a name is missing or a swap changes the
footprint. The failing run's log was not available here, so the exact step
that stopped it is not known.

Fix (commit "make rebuilds the top's signed-off database ..."):
``eco/route6_rtl.patch`` holds the RTL change that the top's ECO brought in,
``make route6-rtl`` takes it back out of a copy of ``rtl/`` and checks the
copy against ``eco/route6_rtl.sha256``, ``make athi_port-route6`` builds the
partition of route 6 from it, and the top's steps up to the routed-database
ECO use that copy and those views. ``flow/athi_ll/eco_names.tcl`` checks the
ECO lists on the global routes, and the ECO steps make the same checks.

This run
--------

The machine had been replaced and the build folder was empty. Both
partitions were built side by side from 17:41 (the present one at nice 19),
each with ``make athi_port-cts`` at 4 threads and the routing, ECO and second
routing at 12, and the top followed on route 6's views with ``make
athi_ll-route`` (8 threads to the tree, 14 for routing). Commit 3147847.

===================================  ==========================  ==========================
figure                               record                      this run
===================================  ==========================  ==========================
partition route 6, ``6_final.odb``   SHA-256 97d72746...         the same
partition route 6, first pass after  9,475 markers               9,475
its ECO
partition route 7, ``6_final.odb``   SHA-256 974f34d8...         the same
partition route 7, first pass after  9,683 markers               9,683
its ECO
top, balance delays                  1,201 (target 514.2 ps)     1,201 (target 514.2 ps)
top, tree repair                     608 repair, 1,404 hold      608 repair, 1,404 hold
                                     buffers                     buffers
top, global routing hook             872 electrical, 263         872, 263, 300
                                     timing, 300 hold buffers
top, global routes                   1,283,851 um; setup +0.2,   1,283,851 um; setup +0.2,
                                     hold -0.3 ps                hold -0.3 ps
top, detailed routing, passes 0-6    37,903, 7,351, 5,454, 293,  the same
                                     2, 2, 0 markers
top, routed                          1,144,959 um, 953,268 vias  1,144,959 um, 953,268 vias
===================================  ==========================  ==========================

The records are *athi_port route 6*, *athi_port route 7* and *athi_ll route
6*, and the SHA-256 figures are those of ``flow/handoff/runs.tsv``. On the
global routes every entry of the ECO lists holds::

    clock move u_xbar_alloc.out_pool[9]$_DFF_P_: clkdelay_net_559 is on its clock path
    ...
    final swap clkbuf_leaf_264_clktrunk_net_0: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
    request clear: static_test_mode_net_1 comes from test_mode
    ECO lists hold on .../5_1_grt.odb

The same check on the partition's clock tree database, with lists written
for it, passed with true entries and failed with four false ones (a clock
net of another clock, a missing instance, a BUFx12f as the twin of a BUFx12
SLVT, a net driven by an OAI21). ``make route6-rtl`` failed as it should on a
copy whose ``reg_port.sv`` had one changed line that the patch did not touch.

Detailed routing of the top ran from 20:45 to 23:05 at 14 threads and ended
with no violation. Beside it ran two local CI runs, the sign-off's faults
check and the bench runs of the new checks, so it took 2 h 20 min against
1 h 46 min in *athi_ll route 6*. The routed-database ECO then started from it.

Faults check
------------

``signoff run signoff/athi_ll.toml --only faults`` (4 threads, beside the
jobs above) planted the three threshold faults of ``tests/faults/`` in copies
of the project, and the bench failed on each and passed without them::

    PASS  faults       3 of 3 items passed, 6306 s

Not run
-------

The top's routed-database ECO (2 h 54 min in *athi_ll route 6*) was still
running when the session's work was committed, and the final ECO, fill,
GDS, sign-off of the top and the project's checks on it were not run, so
``make signoff`` has still not run whole. The partition's sign-off ran on
the rebuilt route 7 beside the top's routing.
