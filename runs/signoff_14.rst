Sign-off 14: the top of route 6 with the hold fix in its final ECO
==================================================================

*athi_ll route 6* after the second rerouting ECO (the database of
*Sign-off 13* before its final ECO, kept from that run) and the final ECO of
commit 9bb66f8, then fill, final report and GDS, with the partition of
*Sign-off 12*: ``signoff run signoff/athi_ll.toml -j 14 --record --out
build/signoff/athi_ll`` at commit 9bb66f8, 48 minutes.

**SIGNOFF OPEN athi_ll**, 29 checks passed. Only ``goals`` is open, on the
throughput row of the pending list (729.7 against 780). No timing row is
left.

==============  ==========================================================
check           result
==============  ==========================================================
slack           pass: setup +1.2 ps (func, SS), hold +1.0 ps (FF), +2.1 ps
                (TT) and +3.2 ps (SS), the same in shift
equiv, rtl      pass: the ECO'd netlist against the synthesis of the
                mended RTL (commit 5cbeca0) and against the RTL
frozen          pass: pins, pin order and outline of the routed database
                before the ECO
bench,          pass (56 bench items; 100% lines and branches; mutants 27
coverage,       of 30 and 18 of 20, survivors 19, 24, 29, 91 and 104 as in
mutants,        *Sign-off 13*)
gatesim
electrical      pass: no slew, capacitance or fanout over its limit
clocks          pass: clock slew 46.2 ps at TT, port skew 47.4 ps at SS
ir, power       pass: 1.88% (13.2 mV) at worst; 400.7 mW at TT on the
                workload's traffic phases
routing, drc,   pass: no router or checker marker, no short, no open net
lvs, macros
goals           open on the throughput row
==============  ==========================================================

The miss of *Sign-off 13* was on the scan input of ``s1_grant[26]``, whose
chain predecessor ``out_pool[9]`` the final ECO had taken to SLVT for setup:

.. code-block:: text

     0.2772 ^ u_xbar_alloc.out_pool[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     0.3006 v u_xbar_alloc.out_pool[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     0.3137 v rebuffer43204/Y (BUFx2_ASAP7_75t_L)
     0.3141 v u_xbar_alloc.s1_grant[26]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
     ...
     0.3172 ^ clkdelay_1111/Y (BUFx2_ASAP7_75t_L)
     0.3349 ^ clkbuf_leaf_264_clktrunk_net_0/Y (BUFx12_ASAP7_75t_L)
     0.3376 ^ u_xbar_alloc.s1_grant[26]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                      -0.0018   slack (VIOLATED)

Only a swap that keeps every pin shape avoids another incremental routing
of two to three hours. The top's libraries hold LVT and SLVT cells, so the
data side cannot be slowed by flavour. HB2xp67 has BUFx2's width, but its
output pin starts 57 nm further east, and the router's via on
``rebuffer43204/Y`` sits where HB2xp67 has no metal. The capture clock can
come earlier. Each trial below is a copy of the *Sign-off 13* database with
the swaps applied, timed by ``signoff run --only slack`` on a configuration
that points at it (not committed):

=============================================================  ==============
swaps on the copy                                              hold at FF
=============================================================  ==============
none (*Sign-off 13*)                                           -1.8 ps
``clkdelay_1111`` to SLVT                                      -0.4 ps
``s1_grant[26]`` to SLVT                                       -3.0 ps
``s1_grant[26]`` and ``clkdelay_1111`` to SLVT                 -1.7 ps
``clkdelay_1111`` and ``clkbuf_leaf_264_clktrunk_net_0`` to    +1.0 ps
SLVT
=============================================================  ==============

The SLVT scan register has the longer hold time at its scan input, so it
lost slack. The last row went into ``ATHI_FINAL_SWAPS``: the leaf and the
delay buffer ahead of it clock ``s1_grant[26]`` and the leaf's ten other
registers about 2.8 ps earlier, and setup stayed at +1.2 ps. The final ECO,
fill, final report and GDS ran again from the kept database in 8 minutes.

=====================  =================  =================
figure                 Sign-off 13        Sign-off 14
=====================  =================  =================
setup, func, SS        +1.2 ps            +1.2 ps
hold, FF               -1.8 ps (1 end)    +1.0 ps
power, TT workload     400.7 mW           400.7 mW
IR drop                1.88%              1.88%
clock slew, TT         46.2 ps            46.2 ps
=====================  =================  =================

Hold is met by 1.0 ps, with no margin left for a later change near this
leaf.

The project's own checks ran on this run's netlists and parasitics with
those of *Sign-off 12*, each target on its own (``make check-clocks``,
``check-slvt``, ``check-figures``, ``check-flat-timing`` and ``gray-report``,
4 or 3 threads), and the scan flush on both routed databases:

======================  ===================================================
check                   result
======================  ===================================================
flat ``core_clk``       slow: insertion 589.8 ps (595), 264.2 ps in a
                        partition (250), skew 120.4 ps (100), MISS;
                        typical and fast pass; lane clocks 184.5 ps and
                        transmit clocks 95.5 ps at slow pass
flat timing             setup met at every corner; hold MISS on mesh inputs
                        into the top's queue registers: func -8.0, -0.7,
                        -4.1 ps and shift -7.7, -1.8, -4.9 ps at slow,
                        typical and fast (TNS -113.6 ps at fast func)
Gray pointer buses      pass, 153.8 ps delay and 111.3 ps skew at worst
SLVT share              pass: partition 5.4%, top 10.5%, block 6.6%
floorplan figures, IR   pass: both levels' drop 2.74% against 3%
scan flush              pass: 8 chains and 6,130 flops in the partition,
                        68 chains and 57,261 flops in the top
======================  ===================================================

The flat hold misses lie on mesh inputs, whose budgets count from the mean
``core_clk`` arrival. Flat, that mean takes in the partitions' registers: at
slow the budget of ``mesh_ej_ready[1]`` counts from 430.9 ps (a register in
``u_port2``), and ``u_eject_queue.ready_seen[1]`` is clocked at 524.1 ps.
Sign-off, which times the partitions by their views, passes these paths.
That its mean leaves the partitions' registers out is inferred from this,
not traced. ``make handoff`` wrote both levels' views from
these databases (``handoff_2.rst``).

Whether flavour swaps could close the flat hold without new routing was read
in two flat OpenSTA sessions (slow and fast, func, a script outside the
tree): every endpoint within 3 ps of a hold miss, and the SLVT cells of the
top on those paths. At slow the two misses on ``mesh_ej_ready[0]`` and
``[1]`` pass through two SLVT input buffers and two SLVT AND gates with 78
to 363 ps of setup through them, so LVT twins could serve there. At fast,
98 of the 106 endpoints within 3 ps are ``u_inject_queue.in_data`` bits
(worst ``in_data[40]``, -4.1 ps), and no cell on their paths is SLVT
(``in_data[40]`` passes four LVT hold buffers and its LVT input buffer), so
only more hold buffers, and another incremental routing, would close them.
No swap was made.

