Sign-off 10: the top of route 6 after its flavour ECO
=====================================================

*athi_ll route 6* (``runs/athi_ll_route_6.rst``) after its detailed routing
and the routed-database ECO as the top's configuration then had it (flavours
only), fill, final report and GDS, with the partition of *Sign-off 9*:
``signoff run signoff/athi_ll.toml -j 12 --record --out build/signoff/athi_ll``
at commit e0ceb55 with the working tree's ``flow/handoff/runs.tsv`` row, 40
minutes. The ECO had read setup -38.8 ps and hold -7.0 ps on the extracted
wires, and moved 65 cells of failing paths, 6 drivers over the slew limit
and 2 launching registers to SLVT, for setup -25.6 ps.

**SIGNOFF FAIL athi_ll**: 25 checks passed. slack and electrical are open
on their pending rows, goals on the throughput row, and clocks failed only
because its pending row had nothing left to fail.

==============  ==========================================================
check           result
==============  ==========================================================
lock, design,   pass
structure,
equiv, rtl,
crossings
bench,          pass (56 bench items; 100% lines and branches; top
coverage,       mutants with six survivors, listed in ``runs/mutants_4.rst``)
mutants,
gatesim
size            pass, 44,176 cells (at most 54,000)
placement,      pass
macros, grid
power           pass, 400.6 mW at TT on the workload's traffic phases
ir              pass, 1.81% on VDD (12.6 mV), 1.88% on VSS (13.2 mV),
                against 2%
routing, lvs    pass: no router or checker marker, no short, no open net
drc             pass on 275 of the die's 1,372 windows (939,123 markers in
                18 rules that stock blocks break too, not judged)
slack           open: func setup -25.6 ps at SS on 18 endpoints (TNS
                -255.4 ps): ``u_xbar_alloc.out_pool[9]`` into
                ``g_output[3].u_tx_arbiter.room[*]`` and
                ``inject_grant_class[0]`` and ``[1]`` into ``s1_grant[*]``;
                hold -7.0 ps at FF on 16 endpoints (pool tag shift
                registers of ``g_port[6]`` and scan inputs), func and shift
electrical      open: slew over 0.32 ns on 7 pins at SS (0.348 ns at
                ``u_xbar_data.g_output[0].flit_register[78]/D``); none at
                TT and FF, no capacitance over its limit
clocks          every item passes: clock slew 46.2 ps against 60 at TT, port
                skew 47.5 ps against 50 at SS; the pending row is removed
goals           open on the throughput row (729.7 against 780); outline
                and the rest pass
sdc,            pass
constrained,
exceptions,
levels
==============  ==========================================================

Against *Sign-off 8* (route 5 after its flavour ECO):

==========================  =====================  =====================
figure                      Sign-off 8 (route 5)   Sign-off 10 (route 6)
==========================  =====================  =====================
func setup, SS              -15.1 ps, 2 endpoints  -25.6 ps, 18
hold, worst corner          -24.2 ps (FF), 183     -7.0 ps (FF), 16
slew pins over, SS          165                    7
clock slew, TT              89.7 ps, 15 over       46.2 ps, none over
IR drop, VDD / VSS          1.79% / 1.88%          1.81% / 1.88%
power at TT                 392.8 mW               400.6 mW
wire length                 1,089,700 um           1,144,959 um
==========================  =====================  =====================

The setup misses come from three allocator registers whose clocks arrive 60
to 90 ps after those of their endpoints: each sits behind three or four
balance delays of clock tree 3. The hold misses want buffers and the slew
pins stronger drivers, both of which change wires, so route 6 takes the
routed-database ECO with rerouting (``runs/athi_ll_route_6.rst``), whose
database is routed clean but not yet signed off.
