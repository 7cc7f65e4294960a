athi_ll route 4 (to global routing)
===================================

The top built again from synthesis with the flow of commit "Top flow for route
4: ..." and the constraints and grid of commit "Shift holds every reset pin
deasserted at both levels ...", on the views of athi_port route 5 written again
with its supply pins in 10.8 um pieces (``flow/write_abstract.tcl``). It was
taken to global routing and not further: its databases were lost with the
machine before detailed routing started, and the figures below are those that
the stage logs showed at the time. None of them was read by sign-off.

What changed against route 3
----------------------------

- power grid: bump columns on both edges at 46.9 um, M6 0.416 um and M7
  0.544 um at a 2.7 um pitch, M8 2.0 um at 6.0 um (``flow/athi_ll/pdn.tcl``,
  ``athi_ll_grid_2.rst``);
- flow constraints: ``set_max_fanout 16`` (was 24);
- repair 20% inside the slew and capacitance limits (``SLEW_MARGIN``,
  ``CAP_MARGIN``) and 40 ps beyond setup (``SETUP_SLACK_MARGIN``);
- after the tree, registers over 65 ps of clock slew on one net get a clock
  buffer of their own (``ATHI_CLOCK_SLEW_LIMIT``, ``flow/cts_post.tcl``).

Stages
------

==================  =============================================================
stage               result (from the stage logs)
==================  =============================================================
placement           repair inserted about 8,800 buffers with the 20% margins
clock tree, repair  35 balance delay buffers; 7 clock-slew splits (the
                    ``g_output[7]`` gated clock among them); setup -1.5 ps
                    after repair against the 40 ps margin, hold +5.0 ps with
                    2,728 hold buffers; the repair took 34 minutes (8 threads)
global routing      no overflow; M2 34.9%, M3 25.4%, M4 37.0%, M5 10.8%,
                    M6 35.8% (route 3: 32.2%), M7 0.5%; 1,225,770 um; 28
                    minutes (14 threads)
repair on the       before: setup -59.9 ps, hold -28.1 ps, TNS -1,230 ps;
global routes       after: setup -40.1 ps, TNS -329.8 ps on 269 endpoints,
                    hold +5.0 ps (RSZ-0062, 249 buffers, 799 resized, 485
                    hold buffers)
==================  =============================================================

Setup on the global routes is 28.8 ps worse than route 3's -11.3 ps at the same
point. Its worst paths were read only after the rebuild below, which found the
cause. The
candidates that this run's changes give are the denser M6 grid (M6 usage 3.6
points higher, fewer tracks for the long band-to-partition wires: the M6
straps stand 2.7 um apart against route 3's 5.4 um, twice as many) and the
larger buffer count from the 20% margins. The next run reads the paths on
``5_1_grt.odb`` (``estimate_parasitics -global_routing``) before detailed
routing starts, and judges the M6 strap pitch from them.

Rebuilt, and the worst paths read
---------------------------------

After the machine was replaced, the partition was built again (it reproduced
route 5), and on 2026-12-22 the top was built again from synthesis to global
routing (``make athi_ll-cts`` at 8 threads, then ``do-5_1_grt`` at 14, as
before). It reproduced the figures above: 7 clock-slew splits, 2,728 hold
buffers, and on the global routes 249 buffers, 799 resized, 485 hold buffers,
setup -40.1 ps, TNS -330.0 ps, hold +5.0 ps. Global routing took 18 minutes.

The worst paths were read on ``5_1_grt.odb`` (``estimate_parasitics
-global_routing``, slow corner, partition's slow view). Fifteen endpoints
fail, and 13 of them start at one input port, ``mesh_ej_ready[3]``, and end
on the read address of one pair of eject queue register files
(``u_eject_queue.g_pair[1].g_half[0]`` and ``g_half[1]``, ``raddr_in``,
-40.1 ps to -1.6 ps). The other two are the allocator paths known from
route 3 (``inject_grant_class[0]`` to ``s1_grant[63]`` and ``[79]``: -11.0
and -1.4 ps). The worst path::

    clock network delay (input budget)       690.5
    input external delay                     400.0   1090.5
    mesh_ej_ready[3] port wire, 26.8 fF       94.1   1184.6
    11 cells, 3 of them repair buffers       309.1   1493.7  raddr_in[1]
    register file rclk arrival               533.6   (-30 uncertainty, -50 setup)
    slack                                            -40.1

So the miss is clock skew, not wire. The input budget counts from the mean
``core_clk`` arrival (690.5 ps), but this register file is clocked 157 ps
earlier (533.6 ps). The port's own wire (94.1 ps) adds to it. The M6 strap
density named above is not on this path. For the next run, the candidates
are: the register files' clock taken later (toward the mean, as the flat
check also asks), the input budget of the eject ready ports counted from
the register files' arrival, or the ready decode moved behind a register.
Which of these the specification allows has not been decided.
