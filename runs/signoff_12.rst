Sign-off 12: the partition of route 7
=====================================

*athi_port route 7* (``runs/athi_port_route_7.rst``), the partition with the
mend of design review F6, with the bench of commit 5cbeca0 (the F6 and F7
tests): ``signoff run signoff/athi_port.toml -j 4 --record --out
build/signoff/athi_port`` at commit e4e9f35 with the working tree's run
records, 69 minutes beside the top's ECO routing and a local CI run.

**SIGNOFF PASS athi_port**, 28 checks passed.

==========================  ===================  ===================
figure                      Sign-off 11          Sign-off 12
                            (route 6)            (route 7)
==========================  ===================  ===================
setup, func, SS             +7.4 ps              +7.1 ps
hold, FF                    +2.7 ps              +5.0 ps
synthesized cells           24,420               24,217
placed cells                                     27,903
utilization                                      55.7%
power, TT workload          38.25 mW             38.26 mW
IR drop, VDD / VSS          0.69% / 0.85%        0.86% (6.0 mV) worst
clock slew, TT                                   27.2 ps
mutants, all / control      27 of 30 / 20 of 20  28 of 30 / 20 of 20
coverage, lines / branches  100% / 100%          100% / 100%
==========================  ===================  ===================

The two survivors are those of the function run on the bench of commit
1569557 (``runs/mutants_4.rst``): 8, a lane's write pointer synchronizer
clock inverted at the clock pin of a transit tag clock gate, and 24, the
DOWN hold-off one cycle short, which the interface manual allows. The
workload figures are unchanged (729.7 flits per 1,000 cycles on the worst
port, 779.3 on the ring), so the new checks left the workload's traffic as
it was.
