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

The top's routed-database ECO, started after detailed routing, was stopped
with the session during its parasitic extraction, before it had written
anything.

make signoff on the kept build folder
-------------------------------------

The next session had a new checkout and this run's build folder, kept
outside the repository. The checkout dated every file after the folder's
results, so ORFS's date rules would have redone every stage. Every tracked
file was given the date 2026-12-26 17:00 UTC, before the folder's first
result (17:41); no flow input (``flow/``, ``constraints/``, ``rtl/``,
``eco/``, ``designs/``, ``Makefile``, ``scripts/``) differs between commit
3147847 and commit 7d1d62c. Both partition folders got the stamp
``route_eco.done`` of commit 5fadeae, which makes ``make athi_port-route``
run the partition's ECO and second routing once for each first routing:
they had run in this folder, and without the stamp ``make athi_port-final``
would have run the ECO again on the repaired routing. The same commit runs
the top's routing and ECOs beside the partition's sign-off. The top's
``5_2_route.odb`` had the SHA-256 of the copy that the stopped ECO had kept
(b5a3f0ce...), so the stopped ECO had not written it. Commit 72646f0 makes
the date step part of ``make signoff`` (``scripts/input_dates.py``); this
run started before it and did not use it.

``make signoff`` at commit 5fadeae, from 00:29; its last step, the checks,
was still running when this record was committed::

    bash scripts/signoff.sh
    ok   athi_port-route6 00:29:51 to 00:29:51, 0 min
    ok   athi_port-final 00:29:51 to 00:30:04, 0 min
    ok   athi_port-abstract 00:30:04 to 00:30:04, 0 min
    ok   athi_ll-rtl-synth 00:30:04 to 00:33:10, 3 min
    ok   athi_ll-cts 00:33:10 to 00:33:12, 0 min
    ok   signoff-athi_port 00:30:04 to 01:54:50, 85 min
    ok   athi_ll-final 00:33:12 to 03:05:56, 153 min
    ok   scan-flush-athi_port 03:05:56 to 03:07:15, 1 min
    ok   scan-flush-athi_ll 03:07:15 to 03:24:59, 18 min
    ok   xcheck-athi_port 03:24:59 to 03:25:03, 0 min
    ok   xcheck-athi_ll 03:25:03 to 03:30:06, 5 min
    ok   signoff-athi_ll 03:05:56 to 04:39:13, 93 min
    (checks: running since 04:39, see below)

Every step that builds found its stages done except the top's ECOs and the
present RTL's synthesis (``build/athi_ll_rtl``, new, 3 minutes): ORFS found
every result of both partitions and of the top up to detailed routing newer
than its inputs, except the partition's merged GDS, which it wrote again
(8 seconds) without touching the database.

===================================  ==========================  ==========================
figure                               record                      this run
===================================  ==========================  ==========================
top, routed-database ECO             68 cells new, resized or    68 cells, 152 nets
                                     moved, 152 nets rerouted
top, incremental detailed routing,   5,369, 3,757, 3,720, 35,    the same, 2 h 20 min at 14
passes 0-7                           4, 3, 3, 0 markers          threads
top, after the ECO                   1,145,281 um, 954,168 vias  1,145,281 um, 954,168 vias
top, final ECO                       two launch registers and    the same four swaps; 8
                                     two clock buffers to SLVT,  partitions take route 7's
                                     route 7's partition view    view
top, ``6_final.odb``                 SHA-256 b31680ad...         the same
                                     (*Sign-off 14*)
partition route 7, ``6_final.odb``   SHA-256 974f34d8...         the same
                                     (*Sign-off 12*)
``athi_port`` sign-off               SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
``athi_ll`` sign-off                 SIGNOFF OPEN on ``goals``   SIGNOFF OPEN on ``goals``
                                     alone, 29 checks pass       alone, 31 checks pass
top setup, hold (func and shift)     +1.2 ps (SS), +1.0 ps (FF)  +1.2 ps (SS), +1.0 ps (FF)
top power, IR drop                   400.7 mW, 1.88% (13.2 mV)   400.7 mW, 1.88% (13.2 mV)
figures of ``runs/signoff.csv``      21 for each level           all 42 within 0.1%
===================================  ==========================  ==========================

The records are *athi_ll route 6*, *Sign-off 12* and *Sign-off 14*, and the
SHA-256 figures are those of ``flow/handoff/runs.tsv``. The sign-off lines::

    SIGNOFF PASS athi_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN athi_ll (not signed off): 31 passed; open: goals; not applicable: antenna, rebuilt
        fail bench_port_flits_per_kcycle: 729.7 (at least 780) [open: ...]

Each level ran more checks than its record: the top's configuration has had
``faults`` since commit 3f90b86 (the three threshold faults of
``tests/faults/``, 3 of 3 caught here), and the records do not list their
checks by name, so the other added check is not known. The top's mutant
survivors are 19, 24, 29, 91 and 104, as in *Sign-off 14*.

The partition's scan flush (8 of 8 chains, 6,130 flops) and the top's
(68 of 68 chains, 57,261 flops) passed, as did the reset X checks of both
levels. The checks on both sign-offs (``make -k checks``) began at 04:39
and ran one target after another; ``check-clocks`` alone took 31 minutes.
To have every figure within the session, the other four targets were also
started by hand at 05:00, side by side, one process for each corner and
mode, with their results in ``build/checks_par`` (the same commands, inputs
and code); they ended by 05:11. Within make, ``check-clocks`` ended at 05:10,
``check-gray`` at 05:42 with reports identical to those by hand,
``check-slvt`` and ``check-figures`` by 05:45 with the same lines, and flat
timing's first run (func, slow) at about 05:56 with the same -8.0 ps; its
five other runs were still to come when this record was committed (about
12 minutes each in turn). ``check-clocks`` has failed on its pending row, so
the step, and with it ``make signoff``, is bound to end with a failure
(``make -k`` fails when any target failed, and ``scripts/signoff.sh`` exits
1 after a failed step); the run did not reach that end within the session.
Since this run, ``make signoff`` runs the five targets side by side (commit
55cb534).

====================  ============================================  ===================
check                 this run                                      pending row
====================  ============================================  ===================
``check-clocks``      ``core_clk`` at slow: insertion 589.8 ps      ``clock_tree``, the
(in make)             (limit 595), 264.2 ps in a partition (250),   same figures
                      skew 120.4 ps (100): MISS; typical 458.4,
                      195.8, 91.4 ps and fast pass; lane clocks
                      184.5 ps (skew 6.6), transmit 95.5 ps (7.8)
``check-flat-timing`` setup met (func +1.2 ps at slow); hold on     ``flat_timing``, the
(by hand)             ``core_clk`` func -8.0 ps at slow             same figures
                      (``u_eject_queue.ready_seen[1]``, TNS
                      -9.9), -0.7 typical, -4.1 fast
                      (``u_inject_queue.in_data[40]``, TNS
                      -113.6); shift -7.7, -1.8, -4.9 ps
``check-gray``        48 buses in 8 instances pass at every         none
(by hand)             corner; worst delay 153.8 ps (bound 500),
                      skew 111.3 ps (limit 250), both at slow
``check-slvt``        6.6% of the block's cells SLVT (limit 32%);   none
(by hand)             partition 5.4%, top's own cells 10.5%
``check-figures``     utilization 50.6% placed; channels 6.480 um   none
(by hand)             (limit 12); IR drop 0.86% and 1.88%, 2.74%
                      together (limit 3%)
====================  ============================================  ===================

What this run shows and what it does not
----------------------------------------

``make signoff`` built both levels from an empty build folder to GDS, ECOs
included, and ran both sign-offs and the project's checks (all but five
flat timing runs within make, those by hand), but in two sessions: the
stages up to the top's detailed routing in the first, and the top's ECOs,
final steps, sign-offs and checks in the second, after the date step above.
No single uninterrupted ``make signoff`` has run: its stages take about ten
and a half hours in all (both partitions 1 h 40 min, the top to detailed
routing 3 h 50 min beside other jobs, the top's ECOs and final steps 2 h 33
min, its sign-off 1 h 33 min, and the checks side by side about an hour,
flat timing's six runs in turn at 7 to 12 minutes each here), more than a
working session. The partition's sign-off (1 h 25 min) runs beside the
top's steps.
