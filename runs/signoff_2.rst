Sign-off 2: the partition after its routed-database ECO
=======================================================

``signoff run signoff/athi_port.toml -j 6 --record`` on the partition of
*athi_port route 2* (the ECO'd placement routed again, router stopped after
its second pass), in both modes (func, shift) at the slow, typical and fast
corners, 31 minutes. The partition's views were written from this database
before it, one corner a session. The top was not signed off again in this
session (*athi_ll route 2* had not reached GDS)::

    SIGNOFF OPEN athi_port (not signed off): 22 passed; open: routing, drc, lvs, slack, electrical

Each open check has its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - Sign-off 1
     - Sign-off 2
   * - slack
     - func setup +3.2 ps (SS); hold -4.5 ps at SS on ``scan_in[5]`` and
       ``scan_in[6]``; shift setup -6.7 ps (SS) from ``core_rst_n``
     - func setup +1.2 ps (SS), +79.3 ps (TT), +115.9 ps (FF); the scan
       inputs hold (their port buffers); hold -1.1 ps at FF from
       ``u_rx_route.wr_flit[62]`` into the transit register file's write
       data (2 endpoints); shift setup -8.1 ps (SS) from ``core_rst_n``
       (5 endpoints)
   * - electrical
     - slew up to 0.36 ns on 100 pins (SS); 11 scan ports with no buffer
     - slew up to 0.376 ns on 15 pins (SS), 4 (TT), all loads of the
       ``test_mode`` input (17 loads over 40 x 72 um, no buffer); port
       buffers pass
   * - routing
     - 713 markers
     - 687 markers (M2 end-of-line keep-out 279, M3 spacing 169, V3 cut
       spacing 36 and others), 50 shorts, no open net
   * - drc
     - 14 markers
     - 12 markers: M4 spacing 6, V4 spacing 4, M2 and V1 corner spacing 1
       each
   * - lvs
     - 20 shorts; 124 n-wells with no tap
     - 26 shorts; every well reaches a tap
   * - clocks
     - ``core_clk`` latency 262 ps, skew 23 ps
     - ``core_clk`` latency 260.7 ps, skew 25.1 ps, port skew 12.4 ps
   * - power, ir
     - 39.13 mW, 0.69%
     - 39.13 mW (macros 28.1 mW), 0.69% (4.8 mV)
   * - the other 20
     - pass
     - pass (equiv 6 of 6 with the ECO's buffers; mutants 86.7%, control
       100%; coverage 100% and 100%)

What the ECO left, and why
--------------------------

- ``test_mode`` was on the first pass's slew list too (``_32434_/A1`` at
  351.7 ps), but the ECO splits only nets that a cell drives; a port drives
  this one. Its loads now carry the worst slew, and two of them lie on the
  shift path from ``core_rst_n`` that misses by 8.1 ps. The ECO now puts a
  buffer at such a port first and then splits the net (commit "Routed-database
  ECO: nets that an input port drives get a buffer at the port before their
  split; unique names on a second ECO"); run on this database it split
  ``test_mode``'s loads into 2 groups. That has not been routed yet.
- The ECO's groups are formed by x alone, so a group can span the block's
  height. The two nets it split no longer appear on the slew list.
- The hold miss at FF (-1.1 ps into the register file's write data) is new
  with this routing; the flow's hold margin is 5 ps at global routing.

The project's own checks
------------------------

``make check-gray`` on the first routed pass (the top's netlist and SPEF of
*Sign-off 1*'s timing group, the partition of *athi_port route 1*): 48
pointer buses in 8 instances; slow corner worst delay 155.3 ps (bound
500 ps, ``u_port0 u_rx_deskew.g_lane[0].u_wptr_sync``), worst skew 216.3 ps
(limit 250 ps, ``u_port4 u_tx_gearbox.u_write_sync``); fast corner 84.6 ps and
153.3 ps: PASS. The placed partition had given 59.8 ps of skew; where the
difference arises was not read. The other own checks were not run again on
this database.
