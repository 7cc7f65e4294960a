Sign-off 13: the top of route 6 after its second rerouting ECO and final ECO
=============================================================================

*athi_ll route 6* (``runs/athi_ll_route_6.rst``) after the second rerouting
ECO with the register port's clear and the final ECO (flavour swaps of two
launch registers and route 7's partition view), fill, final report and GDS,
with the partition of *Sign-off 12*: ``signoff run signoff/athi_ll.toml -j 14
--record --out build/signoff/athi_ll`` at commit bfa93b5 with the working
tree's run records, 49 minutes.

**SIGNOFF OPEN athi_ll**, 28 checks passed. ``slack`` and ``goals`` are open
on their pending rows.

==============  ==========================================================
check           result
==============  ==========================================================
equiv, rtl      pass: the ECO'd netlist against the synthesis of the
                mended RTL (commit 5cbeca0) and against the RTL
frozen          pass: the block's pins, pin order and outline are those of
                the routed database before the ECO
bench,          pass (56 bench items; 100% lines and branches; mutants 27
coverage,       of 30 and 18 of 20, the survivors of *Sign-off 10*: 19, 24,
mutants,        29, 91 and 104)
gatesim
slack           open: setup met in every mode and corner (+1.2 ps at SS);
                hold -1.8 ps at FF in func and shift on one endpoint,
                ``u_xbar_alloc.out_pool[9]`` through ``rebuffer43204`` into
                ``s1_grant[26]/SI`` (the scan path)
electrical      pass: no slew, capacitance or fanout over its limit
clocks          pass: clock slew 46.2 ps at TT, port skew 47.4 ps at SS
ir              pass, 1.88% (13.2 mV) at worst
power           pass, 400.7 mW at TT on the workload's traffic phases
routing, drc,   pass: no router or checker marker, no short, no open net;
lvs, macros     drc on 275 of 1,372 windows as before
goals           open on the throughput row (729.7 against 780)
==============  ==========================================================

Against *Sign-off 10* (route 6 after its flavour ECO):

==========================  =====================  =====================
figure                      Sign-off 10            Sign-off 13
==========================  =====================  =====================
setup, func, SS             -25.6 ps (18 ends)     +1.2 ps
hold, FF                    -7.0 ps (16 ends)      -1.8 ps (1 end)
pins over slew, SS          7                      0
placed cells                                       65,480
power, TT workload          400.6 mW               400.7 mW
IR drop                     1.88%                  1.88%
==========================  =====================  =====================

The hold miss is on the scan input of the register that follows
``out_pool[9]`` in its chain. The final ECO took ``out_pool[9]`` to SLVT for
setup. The OpenSTA session that chose the swap, which read the block's SDC
without the sign-off's derates, put the hold from ``out_pool[9]`` at 23.3 ps
and did not report this path; why it missed the scan input was not traced.
A trial on a copy of this database, with ``clkdelay_1111`` (the BUFx2 ahead
of ``s1_grant[26]``'s leaf buffer) at SLVT, read hold -0.4 ps and setup
+1.2 ps (``signoff run --only slack`` on a configuration pointing at the
copy, not committed). A hold buffer in front of that pin needs another
incremental routing, about two hours. Not run: ``make checks`` (flat timing
and clock trees) and ``make handoff`` on this database.
