Sign-off 11: the partition of route 6 with the bench's new checks
=================================================================

*athi_port route 6*, unchanged since *Sign-off 9*, signed off again with the
bench of commit 6b0d36d, whose new checks aim at four of the mutants that
survived there: ``signoff run signoff/athi_port.toml -j 4 --record --out
build/signoff/athi_port``, 31 minutes, beside the top's routed-database ECO.

**SIGNOFF PASS athi_port**, 28 checks passed. Every layout figure is that of
*Sign-off 9* (setup +7.4 ps at SS, hold +2.7 ps at FF, 38.25 mW, IR drop
0.69% on VDD and 0.85% on VSS), so ``--record`` changed none of the
partition's rows. Coverage stays at 100% of 587 lines and 248 branches.

==========================  =============  =============
mutants                     Sign-off 9     Sign-off 11
==========================  =============  =============
all (bar 85%)               26 of 30       27 of 30
control (bar 70%)           18 of 20       20 of 20
==========================  =============  =============

The new checks catch the issue of new flits while a replay is pending
(control 101), the transmit side released ahead of the core copy of its
reset (control 102) and the acknowledgement bookkeeping (all 2). Three
survive:

- 7, bit 6 of the transit buffer's count after an arrival stuck at 0. The
  mutant sits on one of the eight pools, and the new overflow check fills
  only region 7 of port 0 to its 64 entries, so the pool that the draw hit
  never reaches 64 in the bench. Listed in ``runs/mutants_4.rst``.
- 8, a lane's write pointer synchronizer clock inverted at the clock pin of
  a transit tag clock gate. It survived *Sign-off 9* too; why the bench
  misses it was not looked into.
- 24, the DOWN hold-off one cycle short, which the interface manual allows
  ("no sooner than REPLAY_TIMEOUT").
