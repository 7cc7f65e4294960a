Sign-off 8: the top of route 5 after its flavour ECO
====================================================

*athi_ll route 5* (clock tree 2, grid 2) after the routed-database ECO in
its committed form (``flow/athi_ll/route_eco.tcl``, flavours only), fill,
final report and GDS, with the partition of *Sign-off 7*. ``signoff run
signoff/athi_ll.toml -j 8 --out build/signoff/athi_ll``, at commit
"athi_ll route 5: the router ends with no violation ...": 93 minutes,
beside the top's second ECO (8 threads) and a placement trial (2 threads).

The ECO read, on the extracted wires and the flow's constraints, setup
-38.4 ps and hold -24.2 ps (TNS -174.9 ps). It moved 132 LVT drivers of
nets over the slew or capacitance limit to SLVT (112 drivers stayed over,
none of them LVT), 79 cells of failing setup paths and one launching
register, for setup -15.1 ps (TNS -25.8 ps). Hold was not repaired, since
its buffers change wires.

**SIGNOFF FAIL athi_ll**: 25 checks passed. ir failed only on its pending
row, which had nothing left to fail, and record on three figures that
moved since route 3 was recorded. slack, clocks and electrical are open.

==============  ==========================================================
check           result
==============  ==========================================================
lock, design,   pass
structure,
equiv, rtl
bench,          pass (56 bench items; 100% lines and branches; mutants
coverage,       with the three survivors of ``runs/mutants_3.rst``)
mutants,
gatesim
size, goals     pass (die area 135,309.3 um2 against the goal of 135,310)
crossings,      pass
placement,
macros, grid
power           pass, 392.8 mW at TT
routing, lvs    pass: no router or checker marker, no short, no open net
drc             pass on the 275 of the die's 1,372 windows that the deck
                ran on (941,983 markers in 18 rules that stock blocks break
                too, not judged)
ir              every item passes: 1.79% on VDD (12.5 mV), 1.88% on VSS
                (13.1 mV) against 2%; the pending row is removed
slack           open: func setup -15.1 ps at SS (2 of 19,770 endpoints,
                ``u_xbar_alloc.inject_grant_class[0]`` to ``s1_grant[67]``);
                hold -18.7 ps at SS and -10.0 ps at TT (``scan_in[37]``
                into ``u_port4``), -24.2 ps at FF on 183 endpoints
                (crossbar output registers of ``u_xbar_data.g_output[6]``
                and ``[7]`` into ``u_port6`` and ``u_port7``); shift the same
electrical      open: slew over 0.32 ns on 165 pins at SS, 72 at TT, 64 at
                FF (1.797 ns at worst, at a load of the ``test_mode``
                port); capacitance over 46.08 fF on 7 to 8 flop outputs
                (69.6 fF at ``u_xbar_alloc.s1_region_request[51]``)
clocks          open: clock slew 89.7 ps against 60 at TT on 15 of 8,229
                pins (``u_xbar_data.g_output[3].flit_register``); port skew
                and the rest pass
sdc,            pass
constrained,
exceptions
record          cell area 9,621.7 um2 (recorded 8,923.1), wire length
                1,089,700 um (1,062,600), excepted endpoints 1,044 (1,045):
                route 5 against route 3, not re-recorded
==============  ==========================================================

Against *Sign-off 5* (route 3 after its flavour ECO):

==========================  =====================  =====================
figure                      Sign-off 5 (route 3)   Sign-off 8 (route 5)
==========================  =====================  =====================
func setup, SS              -8.0 ps, 5 endpoints   -15.1 ps, 2 endpoints
hold, worst corner          -7.7 ps (SS), 2        -24.2 ps (FF), 183
slew pins over, SS          1,028                  165
clock slew pins over, TT    44 (109.1 ps)          15 (89.7 ps)
IR drop, VDD / VSS          3.42% / 3.86%          1.79% / 1.88%
wire length                 1,062,642 um           1,089,700 um
==========================  =====================  =====================

The hold misses at FF are new with clock tree 2: the crossbar's output
registers are clocked through the top's register tree and a clock gate
(340.5 ps at FF) while the partitions' pins come off the trunk at 298.8 ps
and the partition's fast view asks 105.7 ps of hold there. They, the scan
input and the slew and clock slew pins want buffers, which change wires:
*athi_ll route 5 ECO 2* (``runs/athi_ll_route_5.rst``) makes them with an
incremental detailed routing.
