.. Written by scripts/gray_report.py (make gray-report) from the reports of flow/checks/gray_buses.tcl.
   Run the target again rather than editing this file.

Gray pointer crossings
======================

Every counter that crosses a clock boundary in ``athi_port`` is a 4-bit Gray pointer, which
enters the reading clock through the first stage of an ``athi_sync``. Each instance of the
partition holds six, and the eight instances hold the 48 that the specification counts
(section Crossings). The top has no multi-bit synchronizer. The clocks below are those of
``u_port0``, and every other instance has its own port number in their names.

=============  =====================================  ====================================  ===============  ==============  ==========
pointer        synchronizer                           launching register                    from             to              bound (ps)
=============  =====================================  ====================================  ===============  ==============  ==========
lane 0 write   ``u_rx_deskew.g_lane[0].u_wptr_sync``  ``g_lane[0].u_rx_lane.eb_wptr_gray``  ``p0_rx_lclk0``  ``core_clk``    500
lane 1 write   ``u_rx_deskew.g_lane[1].u_wptr_sync``  ``g_lane[1].u_rx_lane.eb_wptr_gray``  ``p0_rx_lclk1``  ``core_clk``    500
lane 2 write   ``u_rx_deskew.g_lane[2].u_wptr_sync``  ``g_lane[2].u_rx_lane.eb_wptr_gray``  ``p0_rx_lclk2``  ``core_clk``    500
lane 3 write   ``u_rx_deskew.g_lane[3].u_wptr_sync``  ``g_lane[3].u_rx_lane.eb_wptr_gray``  ``p0_rx_lclk3``  ``core_clk``    500
gearbox write  ``u_tx_gearbox.u_write_sync``          ``u_tx_gearbox.write_gray``           ``core_clk``     ``p0_tx_pclk``  500
gearbox read   ``u_tx_gearbox.u_read_sync``           ``u_tx_gearbox.read_gray``            ``p0_tx_pclk``   ``core_clk``    800
=============  =====================================  ====================================  ===============  ==============  ==========

The specification limits the datapath delay of every pointer to 800 ps and its bit-to-bit
skew to 250 ps. It holds the write pointers to a bound of 500 ps, so that the two write pointer
crossings on a pass-through path stay within its latency limit (section Pass-through latency).

Method
------

The pointers are timed flat in OpenSTA: the top's netlist with the partition's netlist in each
of its eight instances, each level with its own parasitics, and the constraints of both levels
in the functional mode, with propagated clocks and the derates of the constraints (0.95 early,
1.05 late). The delay of a pointer is the latest arrival at the D pin of a first stage less the
arrival of the clock at the bit's launching register, for the worst bit. It therefore holds
the clock-to-output delay and the wires, as the ``set_max_delay -ignore_clock_latency`` bound
of the constraints counts them. The skew is the latest late arrival less the earliest early
arrival over the bits, each taken against the clock arrival at its own first stage. It holds
the clock skew between the launching registers and between the first stages as well as the
spread of the datapaths. The launching clock's path common to all bits also counts with both
derates, so the skew is an upper bound.

A pointer also fails when a net on its path has no parasitics, when it is launched and captured
by one clock, or when its launching register is not the Gray register. The report is not
written when a corner's report is missing or has a line that is not understood, or when the
pointers found are not the 48 above.

Inputs
------

==========  ==========================================================================================================
item        value
==========  ==========================================================================================================
run         athi_port route 5 as signed off in build/signoff/athi_port, with athi_ll clock tree 2 on its global routes
commit      ``3f7fd30``
written by  ``scripts/gray_report.py`` through ``make gray-report``
corners     slow, typical, fast
==========  ==========================================================================================================

The report was written from a working tree in which ``flow/checks.mk``, ``flow/checks/gray_buses.tcl`` and ``scripts/gray_report.py`` differed from that commit.

=========  ==========================================  ================================================================================================
level      netlist                                     parasitics
=========  ==========================================  ================================================================================================
athi_ll    ``/var/cache/athi-scratch/gray/top_grt.v``  ``/var/cache/athi-scratch/gray/top_grt.spef``
athi_port  ``build/signoff/athi_port/layout/final.v``  ``build/signoff/athi_port/parasitics/SS.spef`` (slow), ``TT.spef`` (typical), ``FF.spef`` (fast)
=========  ==========================================  ================================================================================================

The parasitics of ``athi_port`` are one extraction, written once for each corner, so its corners
differ in the cell libraries only.

The routed top is not available yet, so the top in these figures is a stand-in: the netlist
of its globally routed database (``build/athi_ll/results/asap7/athi_ll/base/5_1_grt.odb``), written by
``make check-views`` with parasitics estimated from placement, one set for every corner.
The delays depend on the partition alone. The skews also hold the launching clock's path
through the top, most of all for the gearbox write pointers, which are launched in
``core_clk``, so they are estimates until the report is written again from the routed top.

Results
-------

Every pointer meets both limits and its bound at every corner.
The worst figures of each corner are below, in ps.

=======  ===========  ====================  =========  ==============  ==========  =====================  =========
corner   worst delay  at                    to 800 ps  least to bound  worst skew  at                     to 250 ps
=======  ===========  ====================  =========  ==============  ==========  =====================  =========
slow     156.1        u_port0 lane 0 write  643.9      343.9           139.8       u_port6 gearbox write  110.2
typical  110.9        u_port0 lane 0 write  689.1      389.1           103.8       u_port4 gearbox write  146.2
fast     85.2         u_port0 lane 0 write  714.8      414.8           83.6        u_port5 gearbox write  166.4
=======  ===========  ====================  =========  ==============  ==========  =====================  =========

The table below gives every pointer at every corner, with the slack of its delay to the 800 ps
limit and to its bound, and of its skew to the 250 ps limit. All figures are in ps.

========  =============  =======  =====  =====  =========  ========  =========  ======
instance  pointer        corner   delay  skew   to 800 ps  to bound  to 250 ps  result
========  =============  =======  =====  =====  =========  ========  =========  ======
u_port0   lane 0 write   slow     156.1  105.6  643.9      343.9     144.4      met
u_port0   lane 0 write   typical  110.9  74.8   689.1      389.1     175.2      met
u_port0   lane 0 write   fast     85.2   58.3   714.8      414.8     191.7      met
u_port0   lane 1 write   slow     131.3  86.4   668.7      368.7     163.6      met
u_port0   lane 1 write   typical  92.0   60.5   708.0      408.0     189.5      met
u_port0   lane 1 write   fast     70.2   47.3   729.8      429.8     202.7      met
u_port0   lane 2 write   slow     136.1  89.2   663.9      363.9     160.8      met
u_port0   lane 2 write   typical  95.3   62.8   704.7      404.7     187.2      met
u_port0   lane 2 write   fast     72.6   49.3   727.4      427.4     200.7      met
u_port0   lane 3 write   slow     127.2  79.3   672.8      372.8     170.7      met
u_port0   lane 3 write   typical  89.2   55.6   710.8      410.8     194.4      met
u_port0   lane 3 write   fast     67.9   43.2   732.1      432.1     206.8      met
u_port0   gearbox write  slow     116.1  135.6  683.9      383.9     114.4      met
u_port0   gearbox write  typical  80.2   100.2  719.8      419.8     149.8      met
u_port0   gearbox write  fast     59.4   80.2   740.6      440.6     169.8      met
u_port0   gearbox read   slow     105.6  46.2   694.4      694.4     203.8      met
u_port0   gearbox read   typical  73.4   32.1   726.6      726.6     217.9      met
u_port0   gearbox read   fast     54.9   24.9   745.1      745.1     225.1      met
u_port1   lane 0 write   slow     156.1  105.6  643.9      343.9     144.4      met
u_port1   lane 0 write   typical  110.9  74.8   689.1      389.1     175.2      met
u_port1   lane 0 write   fast     85.2   58.3   714.8      414.8     191.7      met
u_port1   lane 1 write   slow     131.3  86.4   668.7      368.7     163.6      met
u_port1   lane 1 write   typical  92.0   60.5   708.0      408.0     189.5      met
u_port1   lane 1 write   fast     70.2   47.3   729.8      429.8     202.7      met
u_port1   lane 2 write   slow     136.1  89.2   663.9      363.9     160.8      met
u_port1   lane 2 write   typical  95.3   62.8   704.7      404.7     187.2      met
u_port1   lane 2 write   fast     72.6   49.3   727.4      427.4     200.7      met
u_port1   lane 3 write   slow     127.2  79.3   672.8      372.8     170.7      met
u_port1   lane 3 write   typical  89.2   55.6   710.8      410.8     194.4      met
u_port1   lane 3 write   fast     67.9   43.2   732.1      432.1     206.8      met
u_port1   gearbox write  slow     116.1  135.6  683.9      383.9     114.4      met
u_port1   gearbox write  typical  80.2   100.2  719.8      419.8     149.8      met
u_port1   gearbox write  fast     59.4   80.2   740.6      440.6     169.8      met
u_port1   gearbox read   slow     105.6  46.2   694.4      694.4     203.8      met
u_port1   gearbox read   typical  73.4   32.1   726.6      726.6     217.9      met
u_port1   gearbox read   fast     54.9   24.9   745.1      745.1     225.1      met
u_port2   lane 0 write   slow     156.1  105.6  643.9      343.9     144.4      met
u_port2   lane 0 write   typical  110.9  74.8   689.1      389.1     175.2      met
u_port2   lane 0 write   fast     85.2   58.3   714.8      414.8     191.7      met
u_port2   lane 1 write   slow     131.3  86.4   668.7      368.7     163.6      met
u_port2   lane 1 write   typical  92.0   60.5   708.0      408.0     189.5      met
u_port2   lane 1 write   fast     70.2   47.3   729.8      429.8     202.7      met
u_port2   lane 2 write   slow     136.1  89.2   663.9      363.9     160.8      met
u_port2   lane 2 write   typical  95.3   62.8   704.7      404.7     187.2      met
u_port2   lane 2 write   fast     72.6   49.3   727.4      427.4     200.7      met
u_port2   lane 3 write   slow     127.2  79.3   672.8      372.8     170.7      met
u_port2   lane 3 write   typical  89.2   55.6   710.8      410.8     194.4      met
u_port2   lane 3 write   fast     67.9   43.2   732.1      432.1     206.8      met
u_port2   gearbox write  slow     116.1  135.7  683.9      383.9     114.3      met
u_port2   gearbox write  typical  80.2   100.2  719.8      419.8     149.8      met
u_port2   gearbox write  fast     59.4   80.2   740.6      440.6     169.8      met
u_port2   gearbox read   slow     105.6  46.2   694.4      694.4     203.8      met
u_port2   gearbox read   typical  73.4   32.1   726.6      726.6     217.9      met
u_port2   gearbox read   fast     54.9   24.9   745.1      745.1     225.1      met
u_port3   lane 0 write   slow     156.1  105.6  643.9      343.9     144.4      met
u_port3   lane 0 write   typical  110.9  74.8   689.1      389.1     175.2      met
u_port3   lane 0 write   fast     85.2   58.3   714.8      414.8     191.7      met
u_port3   lane 1 write   slow     131.3  86.4   668.7      368.7     163.6      met
u_port3   lane 1 write   typical  92.0   60.5   708.0      408.0     189.5      met
u_port3   lane 1 write   fast     70.2   47.3   729.8      429.8     202.7      met
u_port3   lane 2 write   slow     136.1  89.2   663.9      363.9     160.8      met
u_port3   lane 2 write   typical  95.3   62.8   704.7      404.7     187.2      met
u_port3   lane 2 write   fast     72.6   49.3   727.4      427.4     200.7      met
u_port3   lane 3 write   slow     127.2  79.3   672.8      372.8     170.7      met
u_port3   lane 3 write   typical  89.2   55.6   710.8      410.8     194.4      met
u_port3   lane 3 write   fast     67.9   43.2   732.1      432.1     206.8      met
u_port3   gearbox write  slow     116.1  135.5  683.9      383.9     114.5      met
u_port3   gearbox write  typical  80.2   100.0  719.8      419.8     150.0      met
u_port3   gearbox write  fast     59.4   80.0   740.6      440.6     170.0      met
u_port3   gearbox read   slow     105.6  46.2   694.4      694.4     203.8      met
u_port3   gearbox read   typical  73.4   32.1   726.6      726.6     217.9      met
u_port3   gearbox read   fast     54.9   24.9   745.1      745.1     225.1      met
u_port4   lane 0 write   slow     156.1  105.6  643.9      343.9     144.4      met
u_port4   lane 0 write   typical  110.9  74.8   689.1      389.1     175.2      met
u_port4   lane 0 write   fast     85.2   58.3   714.8      414.8     191.7      met
u_port4   lane 1 write   slow     131.3  86.4   668.7      368.7     163.6      met
u_port4   lane 1 write   typical  92.0   60.5   708.0      408.0     189.5      met
u_port4   lane 1 write   fast     70.2   47.3   729.8      429.8     202.7      met
u_port4   lane 2 write   slow     136.1  89.2   663.9      363.9     160.8      met
u_port4   lane 2 write   typical  95.3   62.8   704.7      404.7     187.2      met
u_port4   lane 2 write   fast     72.6   49.3   727.4      427.4     200.7      met
u_port4   lane 3 write   slow     127.2  79.3   672.8      372.8     170.7      met
u_port4   lane 3 write   typical  89.2   55.6   710.8      410.8     194.4      met
u_port4   lane 3 write   fast     67.9   43.2   732.1      432.1     206.8      met
u_port4   gearbox write  slow     116.1  139.6  683.9      383.9     110.4      met
u_port4   gearbox write  typical  80.2   103.8  719.8      419.8     146.2      met
u_port4   gearbox write  fast     59.4   83.5   740.6      440.6     166.5      met
u_port4   gearbox read   slow     105.6  46.2   694.4      694.4     203.8      met
u_port4   gearbox read   typical  73.4   32.1   726.6      726.6     217.9      met
u_port4   gearbox read   fast     54.9   24.9   745.1      745.1     225.1      met
u_port5   lane 0 write   slow     156.1  105.6  643.9      343.9     144.4      met
u_port5   lane 0 write   typical  110.9  74.8   689.1      389.1     175.2      met
u_port5   lane 0 write   fast     85.2   58.3   714.8      414.8     191.7      met
u_port5   lane 1 write   slow     131.3  86.4   668.7      368.7     163.6      met
u_port5   lane 1 write   typical  92.0   60.5   708.0      408.0     189.5      met
u_port5   lane 1 write   fast     70.2   47.3   729.8      429.8     202.7      met
u_port5   lane 2 write   slow     136.1  89.2   663.9      363.9     160.8      met
u_port5   lane 2 write   typical  95.3   62.8   704.7      404.7     187.2      met
u_port5   lane 2 write   fast     72.6   49.3   727.4      427.4     200.7      met
u_port5   lane 3 write   slow     127.2  79.3   672.8      372.8     170.7      met
u_port5   lane 3 write   typical  89.2   55.6   710.8      410.8     194.4      met
u_port5   lane 3 write   fast     67.9   43.2   732.1      432.1     206.8      met
u_port5   gearbox write  slow     116.1  139.6  683.9      383.9     110.4      met
u_port5   gearbox write  typical  80.2   103.7  719.8      419.8     146.3      met
u_port5   gearbox write  fast     59.4   83.6   740.6      440.6     166.4      met
u_port5   gearbox read   slow     105.6  46.2   694.4      694.4     203.8      met
u_port5   gearbox read   typical  73.4   32.1   726.6      726.6     217.9      met
u_port5   gearbox read   fast     54.9   24.9   745.1      745.1     225.1      met
u_port6   lane 0 write   slow     156.1  105.6  643.9      343.9     144.4      met
u_port6   lane 0 write   typical  110.9  74.8   689.1      389.1     175.2      met
u_port6   lane 0 write   fast     85.2   58.3   714.8      414.8     191.7      met
u_port6   lane 1 write   slow     131.3  86.4   668.7      368.7     163.6      met
u_port6   lane 1 write   typical  92.0   60.5   708.0      408.0     189.5      met
u_port6   lane 1 write   fast     70.2   47.3   729.8      429.8     202.7      met
u_port6   lane 2 write   slow     136.1  89.2   663.9      363.9     160.8      met
u_port6   lane 2 write   typical  95.3   62.8   704.7      404.7     187.2      met
u_port6   lane 2 write   fast     72.6   49.3   727.4      427.4     200.7      met
u_port6   lane 3 write   slow     127.2  79.3   672.8      372.8     170.7      met
u_port6   lane 3 write   typical  89.2   55.6   710.8      410.8     194.4      met
u_port6   lane 3 write   fast     67.9   43.2   732.1      432.1     206.8      met
u_port6   gearbox write  slow     116.1  139.8  683.9      383.9     110.2      met
u_port6   gearbox write  typical  80.2   103.8  719.8      419.8     146.2      met
u_port6   gearbox write  fast     59.4   83.6   740.6      440.6     166.4      met
u_port6   gearbox read   slow     105.6  46.2   694.4      694.4     203.8      met
u_port6   gearbox read   typical  73.4   32.1   726.6      726.6     217.9      met
u_port6   gearbox read   fast     54.9   24.9   745.1      745.1     225.1      met
u_port7   lane 0 write   slow     156.1  105.6  643.9      343.9     144.4      met
u_port7   lane 0 write   typical  110.9  74.8   689.1      389.1     175.2      met
u_port7   lane 0 write   fast     85.2   58.3   714.8      414.8     191.7      met
u_port7   lane 1 write   slow     131.3  86.4   668.7      368.7     163.6      met
u_port7   lane 1 write   typical  92.0   60.5   708.0      408.0     189.5      met
u_port7   lane 1 write   fast     70.2   47.3   729.8      429.8     202.7      met
u_port7   lane 2 write   slow     136.1  89.2   663.9      363.9     160.8      met
u_port7   lane 2 write   typical  95.3   62.8   704.7      404.7     187.2      met
u_port7   lane 2 write   fast     72.6   49.3   727.4      427.4     200.7      met
u_port7   lane 3 write   slow     127.2  79.3   672.8      372.8     170.7      met
u_port7   lane 3 write   typical  89.2   55.6   710.8      410.8     194.4      met
u_port7   lane 3 write   fast     67.9   43.2   732.1      432.1     206.8      met
u_port7   gearbox write  slow     116.1  139.6  683.9      383.9     110.4      met
u_port7   gearbox write  typical  80.2   103.7  719.8      419.8     146.3      met
u_port7   gearbox write  fast     59.4   83.5   740.6      440.6     166.5      met
u_port7   gearbox read   slow     105.6  46.2   694.4      694.4     203.8      met
u_port7   gearbox read   typical  73.4   32.1   726.6      726.6     217.9      met
u_port7   gearbox read   fast     54.9   24.9   745.1      745.1     225.1      met
========  =============  =======  =====  =====  =========  ========  =========  ======
