Sign-off 4: the partition rebuilt by make, signed off again
===========================================================

The partition
-------------

*athi_port route 5* (built from synthesis by ``make`` at commit "Shift
mode: reset pins timed as synchronous inputs of their domains ...", router
passes to the end twice, views one corner a session), signed off with the
committed configuration: ``signoff run signoff/athi_port.toml -j 8
--record``, 24 minutes, beside the top's global routing.
**SIGNOFF PASS athi_port**, 27 checks passed:

==============  ==========================================================
check           figure (route 4 in *Sign-off 3* in brackets)
==============  ==========================================================
slack           func setup +4.6 ps (SS) [+7.6], +76.8 (TT), +115.3 (FF);
                hold +3.8 ps (FF) [+2.9], +20.9 (SS); shift setup
                +14.4 ps (SS) [+19.8]
clocks          core_clk latency 264.2 ps [262.2], skew 25.2 ps [26.2],
                port skew 12.5 ps, clock slew 21.8 ps
routing, lvs    no router violation, no short, no open net
drc             no marker in the judged rules
power, ir       39.14 mW at TT, drop 0.81% (5.7 mV)
utilization     55.2%
mutants         86.7% of all and 100% of control mutants
coverage        100% lines and branches
==============  ==========================================================

Route 4's figures came back within 3 ps of func slack, 5.4 ps of shift
setup and 2 ps of clock latency, from a build that shares none of its
databases: the committed flow gives a partition that signs off again. The sign-off's ``core_clk``
latency of 264.2 ps is over the partition's 250 ps in the specification's
clock tree limits; sign-off's clocks check passes it, and the project's
flat check, which holds it, stays open (``clock_tree`` in
``signoff/pending``).

The top
-------

Not signed off in this run: *athi_ll route 3* reached one detailed routing
pass only. The top's last sign-off is *Sign-off 3*, on *athi_ll route 2*.
The top's netlist was held to its constraints by ``signoff run
signoff/athi_ll.toml --early`` on ``1_2_yosys.v`` at commit "Shift mode:
reset pins ...": lock, sdc, constrained and exceptions pass (SIGNOFF
PARTIAL, as an early run is), after a first version of the shift mode's
reset bound (``set_max_delay 4000``) failed sdc against the longest max
delay of 0.8 ns.
