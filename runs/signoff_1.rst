Sign-off 1: both levels on their first routed pass
===================================================

``signoff run`` on the routed partition of *athi_port route 1* (placement D,
router stopped after its second pass) and the top of *athi_ll route 1*
(router stopped after its first pass), in both modes (func, shift) at the
slow, typical and fast corners. The partition's views were written from its
routed database, one corner a session, and the top's GDS merges the
partition's.

Partition
---------

The whole run (``signoff run signoff/athi_port.toml -j 5 --record``, 39
minutes), after a first whole run that had shown the configuration without
its crossing entries and its list of unread inputs::

    SIGNOFF FAIL athi_port (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - slack
     - func setup +3.2 ps (SS), +78.9 ps (TT), +117.8 ps (FF); hold -4.5 ps
       at SS on two scan inputs (``scan_in[5]``, ``scan_in[6]``) into lane
       input registers, -0.9 ps at TT and -3.8 ps at FF; shift setup -6.7 ps
       at SS from ``core_rst_n``; 6 endpoints in all
   * - clocks
     - pass: 6,139 clock pins on built trees, ``core_clk`` latency 262 ps,
       skew 23 ps, port register skew at most 12 ps
   * - electrical
     - slew up to 0.36 ns against 0.32 ns on 100 pins at SS; 11 scan ports
       with no port buffer
   * - routing
     - 713 markers of the router's checker (V3 cut spacing 33, M2 end-of-line
       keep-out 315 and others), no open net
   * - drc
     - 14 markers of the kit's deck: M4 bend and spacing (8), V4 spacing (6)
   * - lvs
     - 20 shorts from the unfinished routing; 124 n-wells reach no tap,
       beside the register files' hard placement strips, which keep filler
       cells out of those row ends
   * - power, ir
     - pass: 39.13 mW on the workload at TT (macros 28.1 mW), drop 0.69%
       on VDD and VSS
   * - crossings, structure, equiv, rtl, gatesim, bench, coverage, mutants,
       sdc, constrained, exceptions, corners, parasitics, placement, grid,
       macros, size, design, lock
     - pass

The figures went into ``runs/signoff.csv`` (``--record``). Utilization in the
routed partition is 55.1%.

Top
---

The top ran as groups of checks, each with ``--only`` and a folder of its
own, side by side, so that the session could hold all of them: function
(design, bench, coverage, mutants), logic (size, equiv, rtl, structure,
crossings, frozen, gatesim), timing (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions), layout (placement, macros, grid,
routing, antenna, power, ir) and decks (drc, lvs). Each prints SIGNOFF
PARTIAL; no whole run of the top exists yet, so the top has no row in
``runs/signoff.csv`` and its ``levels``, ``goals``, ``faults`` and
``record`` checks were not run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - design, bench, coverage
     - pass (56 bench items; bench figures 790, 21.5 ns, 796.7, 0.501 and
       0.748)
   * - size, equiv, rtl, gatesim
     - pass
   * - structure, crossings
     - pass after the unread inputs and the crossing entries were listed
       (the first logic run failed both)
   * - placement, grid, macros, corners, parasitics
     - pass
   * - slack
     - func setup -1.30 ns at SS, from the partitions' flit outputs into the
       crossbar's output registers (1,866 of 19,770 endpoints); hold
       -0.62 ns (scan input into a partition) to -0.70 ns (FF); pulse width
       -1.03 ns on a register clock; all on a routing with 1,828 shorts and
       slews up to 4.7 ns
   * - electrical
     - slew up to 4.7 ns and capacitance up to 201 fF on nets of the
       unfinished routing
   * - routing
     - 25,482 markers of the router's checker and 3,789 shorts, no open
       net, 1.06 m of signal wire
   * - lvs
     - 1,828 shorts, 992 n-wells with no tap
   * - power
     - the first run failed: the power workload ran ``reg_clk`` at 2.5 ns,
       which the func mode signs off at 10 ns. The bench now takes
       ``+reg_period_ns`` and the workload runs it at 10 ns; power then
       passed, 77.9 mW at TT with the partitions' and register files' power
       only as their Liberty views state it (an estimate)
   * - ir
     - could not run: no bump site lies on a wire of its net. The top's M9
       straps had VSS centred at x = 24.2 um, 0.8 um west of the VDD bump
       column, and VDD at 74.2 um: the grid script gave the strap's edge as
       its offset and kept the grid's default order, ground first.
       ``flow/athi_ll/pdn.tcl`` now centres VDD at 25 + 100i um and VSS at
       75 + 100i um (checked with pdngen on the top's floorplan), for the
       next pass. The IR split therefore has the partition's figure (0.69%)
       and not the top's

The project's own checks on these layouts
-----------------------------------------

Run with the top's netlist and SPEF from its timing group
(``TOP_NETLIST``, ``TOP_SPEF``) and the partition's from its whole run:

- ``make check-clocks``: ``core_clk`` flat 1,612.4 ps insertion (500.1 ps in
  a partition) and 1,094.8 ps skew at the slow corner, 1,388.3 ps and
  1,000.7 ps at the typical one, on the unfinished top routing, whose shorts
  reach clock nets (MISS). The 32 lane trees (at most 202.5 ps, skew at most
  22.3 ps, slow) and 8 transmit trees (112.0 ps, 10.3 ps) meet theirs. The
  fast corner had not finished when this record was written.
- ``make check-flat-timing``, slow corner, func: setup -1,585.9 ps
  (``core_clk``), hold -834.4 ps, on the same routing (FAIL). The other
  corners and modes had not finished.
- ``make check-slvt``: partition 5.4%, top 8.3%, all 6.0% of 278,590 cells
  (pass).
- ``make check-figures``: partition utilization 50.7% placed and 55.1%
  routed, six top channels of 6.48 um, partition IR 0.69%; it fails, since
  the top has no whole run with an IR figure.
- ``make scan-flush-athi_port`` on the routed partition: 8 of 8 chains,
  6,113 flops (pass). The top's flat flush first stopped at every top chain,
  where a flop's output also feeds a partition's functional pin; the tracer
  now follows a partition only through its scan inputs, and the rerun had not
  finished when this record was written.
- ``make check-gray`` had not run on these layouts.
