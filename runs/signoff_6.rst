Sign-off 6: reset pins held in shift
====================================

Cause
-----

The flat check of *Sign-off 5* failed shift mode on the reset pins. The
partition bounded its reset pins and synchronizers by 800 ps in every mode,
while the top timed the same pins in shift as synchronous inputs at 4 ns
(recovery -4,268 ps flat). The lane reset pins, timed against their lane
clocks, also reach ``core_clk`` registers through the test-mode bypass
(hold -317.3 ps flat), and the top's register clock reset missed removal by
10.3 ps at FF. A trial of the top's form in the partition read removal and
hold misses of its own.

The scan protocol holds every reset pin deasserted while it shifts, which is
what the scan flush of ``scripts/scan_flush.py`` has always done, and the
only reset pulses of a scan test fall in capture, which is not a sign-off
mode. Both levels' constraints therefore hold every reset pin at 1 in shift
(``set_case_analysis``), with the 800 ps bounds kept in the other modes, and
the interface manual's Scan section states the rule. The top's
``[[timing.port]]`` entry for the reset pins in shift is gone.

The partition
-------------

The routed partition of *athi_port route 5*, unchanged, signed off with the
new constraints: ``signoff run signoff/athi_port.toml -j 4 --record``,
39 minutes beside the top's IR trials (*athi_ll grid 2*).
**SIGNOFF PASS athi_port**, 27 checks passed. Slack is that of
*Sign-off 4* to the picosecond in every mode and corner (func setup +4.6 ps
at SS, hold +3.8 ps at FF, shift setup +124.1 ps at SS, against +14.4 in
*Sign-off 4*, where the reset pins were timed as inputs); the exceptions
counted fall from 4,226 excepted endpoints to 1,284, since shift no longer
times the reset paths at all. Clocks, power (39.14 mW), IR (0.81%) and the
rest are unchanged.

The partition's views were then written again with the supply pins in
pieces (*athi_ll grid 2*). The three Liberty views are identical to those of
route 5.

The top
-------

The routed top of *athi_ll route 3* after its flavour ECO with the new
constraints, ``signoff run signoff/athi_ll.toml --only
slack,sdc,constrained,exceptions -j 4`` (no sign-off):

==============  ==========================================================
check           result
==============  ==========================================================
sdc             pass, 63 items
constrained     pass
exceptions      pass
slack           open: func setup -8.0 ps at SS on 5 allocator endpoints and
                hold -7.7 ps at SS on ``scan_in[5]`` and ``scan_in[6]``
                into ``u_port0`` (in func and in shift), as in *Sign-off 5*;
                the shift removal miss at ``u_reg_reset.stage1`` is gone
==============  ==========================================================

The audits of sdc, constrained and exceptions took 82 minutes at ``-j 4``.

Flat timing in shift (``make check-flat-timing TIMING_MODES=shift``) on the
same netlists and parasitics, against *Sign-off 5*:

=========  ==============================  ================================
corner     Sign-off 5                      reset pins held
=========  ==============================  ================================
slow       recovery -4,268 ps, hold        setup met, hold -6.0 ps at
           -317.3 ps (``rd_count[15]``)    ``u_eject_queue.ready_seen[1]``
typical    hold -246.4 ps                  hold -7.8 ps (TNS -44.2)
fast       hold -210.5 ps                  hold -13.7 ps at
                                           ``u_inject_queue.in_data[112]``
                                           (TNS -723.0)
=========  ==============================  ================================

What is left in shift is what func mode shows too: mesh input ports into the
top's queue registers. Their budgets count from the mean arrival of
``core_clk`` at its registers. Flat, that mean takes in the partitions'
registers, whose clock comes about 70 ps before the top's at the fast corner
(``u_port3``'s transmit gearbox at 309.8 ps against 378.2 ps at
``ready_seen[1]``), so the input delay, and with it the hold slack, is that
much smaller than at the top alone. It is the skew of the flat tree
(``clock_tree`` in ``signoff/pending``), not a constraint of the reset pins.
