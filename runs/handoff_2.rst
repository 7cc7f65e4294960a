Hand-off 2: the partition of route 7 and the top of Sign-off 14
================================================================

``make handoff HANDOFF_THREADS=4`` wrote the views of *athi_port route 7*
(*Sign-off 12*, SIGNOFF PASS) and of *athi_ll route 6* after its second
rerouting ECO and final ECO (*Sign-off 14*, SIGNOFF OPEN on the throughput
goal alone) into ``build/handoff``, at commit 9bb66f8 with the run table's two
new rows in the working tree. It took 15.7 minutes beside ``make checks``
(4 threads) and ``make gray-report`` (3 threads).

================  ============  =======  ==========================================
level, step       minutes       memory   result
================  ============  =======  ==========================================
athi_port         0.1           0.5 GB   netlist, sign-off's parasitics copied
netlist
athi_port SDC     1.0, 1.0      1.5 GB   func and shift
athi_ll netlist   0.3           1.1 GB   69,031 of 69,031 signal nets routed,
and LEF                                  sign-off's parasitics copied
athi_ll SDC       4.4, 3.2      3.3 GB   func and shift, no negative setup
                                         slack (wns 0) with the constraints
athi_ll Liberty   2.0, 1.7,     1.6 GB   slow, typical, fast
                  1.9
================  ============  =======  ==========================================

The manifest names both runs and sign-offs from ``flow/handoff/runs.tsv``.
Each database's commit is the newest one older than the file, so the top's
is c2093e0, and the manifest lists ``flow/athi_ll/config.mk`` as changed
since: the final ECO's swaps of commit 9bb66f8 were in the working tree when
the database was written. The partition's lists ``flow/flow.mk``.

The top's slow view gives these clock tree paths (max, rise and fall, ps):

=================  ==============
clock              slow view
=================  ==============
``core_clk``       548.9, 596.2
lane clocks (32)   up to 155.2
transmit clocks    74.9, 80.7
``reg_clk``        120.7, 131.9
=================  ==============

Not run: a timing check of the top's written views against a model of
the chip; the views were read back only by the steps above.
