Sign-off 3: the top's first whole run, the partition signed off
===============================================================

The top
-------

``signoff run signoff/athi_ll.toml -j 4 --record`` on *athi_ll route 2*
(its first detailed pass only) with the partition of *athi_port route 2*,
at commit "Top second pass: IR check fed from the bump sites (8.8% VDD,
13.3% VSS against 2%), timing group on the first detailed pass; pending and
README". It is the top's first whole run, so ``levels``, ``goals``,
``faults`` and ``record`` ran for the first time. It took 3 h 53 min, 3 h of
it in drc (275 windows of 1,372). SIGNOFF FAIL.

==============  =======  =====================================================
check           result   figure
==============  =======  =====================================================
bench           pass     790 flits per kcycle, pass-through 21.5 ns
coverage        pass     100% lines and branches
mutants         pass     90% of all and of control mutants
equiv, rtl      pass
crossings       pass     1,649 crossings
power           pass     391.87 mW at TT
ir              open     8.80% VDD, 13.27% VSS (92.9 mV at the west
                         injection queue register file), against 2%
routing         open     24,922 markers, 3,462 shorts, no open net
drc             open     1,259 markers in judged rules
lvs             open     1,794 shorts
slack           open     func setup -0.878 ns, hold -0.639 ns (SS)
clocks          fail     core_clk port skew 0.498 ns on the 364 mesh port
                         registers, clock slew 1.42 ns on 45 pins
electrical      open     slew 5.55 ns on 3,408 pins, 177 fF, ``scan_in[67]``
                         with no port buffer
levels          open     the partition's run (*Sign-off 2*) is OPEN
goals           pass
==============  =======  =====================================================

Every open figure comes from the unfinished routing, except the IR drop
(*athi_ll grid 1*) and the unbuffered ``scan_in[67]``, which the top gets
no routed-database ECO for yet. ``clocks`` failed because it had no row in
``signoff/pending``; it has one now. In shift mode the register port's
output ``reg_ack`` misses by 5.07 ns from ``core_rst_n`` (5 endpoints). The
path runs through the reset that ``test_mode`` hands to the pin, and shift
mode times it against the register port's 5 ns budget. Whether the reset
pin is to be held in shift mode has not been decided.

The partition
-------------

*athi_port route 3* (five router passes, 9 violations left) was signed
off through a copy of ``signoff/athi_port.toml`` that names its scratch
folder, without ``--record``, while the top's run still read the partition
of route 2. SIGNOFF FAIL on one short only:

==============  ===============================  ==========================
check           Sign-off 2 (route 2)             route 3
==============  ===============================  ==========================
slack           func setup +1.2 ps, hold -1.1    pass in both modes at
                ps (FF), shift setup -8.1 ps     every corner
electrical      slew 0.376 ns on 15 pins         pass
routing         687 markers, 50 shorts           one M2 short (``_18205_``
                                                 and ``net2465``)
drc             12 markers                       pass
lvs             26 shorts                        the same one short
==============  ===============================  ==========================

*athi_port route 4* (the same database routed to the router's end, 0
violations) was then moved into the partition's folder, its views written
one corner a session, and signed off with the committed configuration:
``signoff run signoff/athi_port.toml -j 10 --record``, 18 minutes.
**SIGNOFF PASS athi_port**, 27 checks passed:

==============  ==========================================================
check           figure
==============  ==========================================================
slack           func setup +7.6 ps (SS), +78.0 (TT), +115.2 (FF); hold
                +2.9 ps (FF), +17.4 (SS); shift setup +19.8 ps (SS)
clocks          core_clk latency 262.2 ps, skew 26.2 ps, port skew 12.9 ps,
                clock slew 21.8 ps
routing, lvs    no marker, no short, no open net
drc             no marker in the judged rules
power, ir       39.13 mW at TT, drop 0.81% (5.7 mV)
mutants         86.7% of all and 100% of control mutants
coverage        100% lines and branches
==============  ==========================================================

The partition's hold at FF is +2.9 ps. Flat timing has read hold inside a
block a few picoseconds worse than the block alone, so the top's flat check
is where this margin will be judged.

The project's own checks
------------------------

On *athi_ll route 2* with *athi_port route 2* (the top's whole run and
*Sign-off 2*):

- scan flush of the routed top (``make scan-flush-athi_ll``): 68 of 68
  chains, 57,127 flops, 46,774 shift cycles, pass;
- flat timing (``make check-flat-timing`` with the whole run's netlist and
  parasitics), every corner and mode, fails from the unfinished top routing:

  ==========  =================  =================
  corner      func               shift
  ==========  =================  =================
  slow        setup -851.7 ps,   setup (max delay)
              hold -638.5 ps     -5,067.2 ps, hold
                                 -532.5 ps
  fast        setup -542.8 ps,   setup (max delay)
              hold -600.5 ps     -4,708.6 ps, hold
                                 -526.7 ps
  typical     setup -669.3 ps,   setup (max delay)
              hold -615.2 ps     -4,830.9 ps, hold
                                 -527.1 ps
  ==========  =================  =================

  The shift mode's worst setup is the ``reg_ack`` path from ``core_rst_n``
  that sign-off also reports.
- clock trees, flat (``make check-clocks``), fail on ``core_clk`` from the
  unfinished top routing; the lane and transmit trees meet their limits:

  ==========  ==================  ============  ===========  ==============
  corner      core_clk insertion  in partition  skew         rx_lclk, tx_pclk
  ==========  ==================  ============  ===========  ==============
  slow        1,341.1 ps          281.9 ps      797.9 ps     203.2 and 112.1
                                                             ps, skew 22.9
                                                             and 10.1 ps
  typical     1,124.0 ps          210.1 ps      718.3 ps     met
  fast        1,003.3 ps          169.8 ps      676.7 ps     met
  ==========  ==================  ============  ===========  ==============

  The fast corner of this check ran here for the first time on a routed
  top.

- the Gray bus report (``make check-gray``), flat, with the signed-off
  partition of route 4 in every instance of the routed top: 48 buses in 8
  instances pass, worst delay 155.1 ps and skew 111.8 ps at the slow corner
  (``u_port4`` transmit gearbox write pointer for the skew), 84.5 ps and
  63.0 ps at the fast corner (``build/checks/gray_buses_*.rpt``).
