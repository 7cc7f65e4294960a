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

==========  =======================================================
item        value
==========  =======================================================
run         Sign-off 8
commit      ``c3c19dc``
written by  ``scripts/gray_report.py`` through ``make gray-report``
corners     slow, typical, fast
==========  =======================================================

=========  ==========================================  ================================================================================================
level      netlist                                     parasitics
=========  ==========================================  ================================================================================================
athi_ll    ``build/signoff/athi_ll/layout/final.v``    ``build/signoff/athi_ll/parasitics/SS.spef`` (slow), ``TT.spef`` (typical), ``FF.spef`` (fast)
athi_port  ``build/signoff/athi_port/layout/final.v``  ``build/signoff/athi_port/parasitics/SS.spef`` (slow), ``TT.spef`` (typical), ``FF.spef`` (fast)
=========  ==========================================  ================================================================================================

The parasitics of ``athi_ll`` are one extraction, written once for each corner, so its corners
differ in the cell libraries only.

The parasitics of ``athi_port`` are one extraction, written once for each corner, so its corners
differ in the cell libraries only.

Results
-------

Every pointer meets both limits and its bound at every corner.
The worst figures of each corner are below, in ps.

=======  ===========  ====================  =========  ==============  ==========  =====================  =========
corner   worst delay  at                    to 800 ps  least to bound  worst skew  at                     to 250 ps
=======  ===========  ====================  =========  ==============  ==========  =====================  =========
slow     156.1        u_port0 lane 0 write  643.9      343.9           129.6       u_port5 gearbox write  120.4
typical  110.9        u_port0 lane 0 write  689.1      389.1           93.8        u_port5 gearbox write  156.2
fast     85.2         u_port0 lane 0 write  714.8      414.8           73.8        u_port5 gearbox write  176.2
=======  ===========  ====================  =========  ==============  ==========  =====================  =========

The table below gives every pointer at every corner, with the slack of its delay to the 800 ps
limit and to its bound, and of its skew to the 250 ps limit. All figures are in ps.

========  =============  =======  =====  =====  =========  ========  =========  ======
instance  pointer        corner   delay  skew   to 800 ps  to bound  to 250 ps  result
========  =============  =======  =====  =====  =========  ========  =========  ======
u_port0   lane 0 write   slow     156.1  105.5  643.9      343.9     144.5      met
u_port0   lane 0 write   typical  110.9  74.7   689.1      389.1     175.3      met
u_port0   lane 0 write   fast     85.2   58.2   714.8      414.8     191.8      met
u_port0   lane 1 write   slow     131.3  86.2   668.7      368.7     163.8      met
u_port0   lane 1 write   typical  92.0   60.4   708.0      408.0     189.6      met
u_port0   lane 1 write   fast     70.2   47.1   729.8      429.8     202.9      met
u_port0   lane 2 write   slow     136.1  89.0   663.9      363.9     161.0      met
u_port0   lane 2 write   typical  95.3   62.6   704.7      404.7     187.4      met
u_port0   lane 2 write   fast     72.6   49.2   727.4      427.4     200.8      met
u_port0   lane 3 write   slow     127.2  79.1   672.8      372.8     170.9      met
u_port0   lane 3 write   typical  89.2   55.4   710.8      410.8     194.6      met
u_port0   lane 3 write   fast     67.9   43.1   732.1      432.1     206.9      met
u_port0   gearbox write  slow     116.1  126.5  683.9      383.9     123.5      met
u_port0   gearbox write  typical  80.2   90.9   719.8      419.8     159.1      met
u_port0   gearbox write  fast     59.4   71.1   740.6      440.6     178.9      met
u_port0   gearbox read   slow     105.6  46.1   694.4      694.4     203.9      met
u_port0   gearbox read   typical  73.4   32.0   726.6      726.6     218.0      met
u_port0   gearbox read   fast     54.9   24.8   745.1      745.1     225.2      met
u_port1   lane 0 write   slow     156.1  105.5  643.9      343.9     144.5      met
u_port1   lane 0 write   typical  110.9  74.7   689.1      389.1     175.3      met
u_port1   lane 0 write   fast     85.2   58.2   714.8      414.8     191.8      met
u_port1   lane 1 write   slow     131.3  86.2   668.7      368.7     163.8      met
u_port1   lane 1 write   typical  92.0   60.4   708.0      408.0     189.6      met
u_port1   lane 1 write   fast     70.2   47.1   729.8      429.8     202.9      met
u_port1   lane 2 write   slow     136.1  89.1   663.9      363.9     160.9      met
u_port1   lane 2 write   typical  95.3   62.6   704.7      404.7     187.4      met
u_port1   lane 2 write   fast     72.6   49.2   727.4      427.4     200.8      met
u_port1   lane 3 write   slow     127.2  79.1   672.8      372.8     170.9      met
u_port1   lane 3 write   typical  89.2   55.4   710.8      410.8     194.6      met
u_port1   lane 3 write   fast     67.9   43.1   732.1      432.1     206.9      met
u_port1   gearbox write  slow     116.1  127.2  683.9      383.9     122.8      met
u_port1   gearbox write  typical  80.2   91.6   719.8      419.8     158.4      met
u_port1   gearbox write  fast     59.4   71.8   740.6      440.6     178.2      met
u_port1   gearbox read   slow     105.6  46.1   694.4      694.4     203.9      met
u_port1   gearbox read   typical  73.4   32.0   726.6      726.6     218.0      met
u_port1   gearbox read   fast     54.9   24.8   745.1      745.1     225.2      met
u_port2   lane 0 write   slow     156.1  105.5  643.9      343.9     144.5      met
u_port2   lane 0 write   typical  110.9  74.7   689.1      389.1     175.3      met
u_port2   lane 0 write   fast     85.2   58.2   714.8      414.8     191.8      met
u_port2   lane 1 write   slow     131.3  86.2   668.7      368.7     163.8      met
u_port2   lane 1 write   typical  92.0   60.4   708.0      408.0     189.6      met
u_port2   lane 1 write   fast     70.2   47.1   729.8      429.8     202.9      met
u_port2   lane 2 write   slow     136.1  89.1   663.9      363.9     160.9      met
u_port2   lane 2 write   typical  95.3   62.6   704.7      404.7     187.4      met
u_port2   lane 2 write   fast     72.6   49.2   727.4      427.4     200.8      met
u_port2   lane 3 write   slow     127.2  79.1   672.8      372.8     170.9      met
u_port2   lane 3 write   typical  89.2   55.4   710.8      410.8     194.6      met
u_port2   lane 3 write   fast     67.9   43.1   732.1      432.1     206.9      met
u_port2   gearbox write  slow     116.1  127.5  683.9      383.9     122.5      met
u_port2   gearbox write  typical  80.2   91.7   719.8      419.8     158.3      met
u_port2   gearbox write  fast     59.4   71.9   740.6      440.6     178.1      met
u_port2   gearbox read   slow     105.6  46.1   694.4      694.4     203.9      met
u_port2   gearbox read   typical  73.4   32.0   726.6      726.6     218.0      met
u_port2   gearbox read   fast     54.9   24.8   745.1      745.1     225.2      met
u_port3   lane 0 write   slow     156.1  105.5  643.9      343.9     144.5      met
u_port3   lane 0 write   typical  110.9  74.7   689.1      389.1     175.3      met
u_port3   lane 0 write   fast     85.2   58.2   714.8      414.8     191.8      met
u_port3   lane 1 write   slow     131.3  86.2   668.7      368.7     163.8      met
u_port3   lane 1 write   typical  92.0   60.4   708.0      408.0     189.6      met
u_port3   lane 1 write   fast     70.2   47.1   729.8      429.8     202.9      met
u_port3   lane 2 write   slow     136.1  89.0   663.9      363.9     161.0      met
u_port3   lane 2 write   typical  95.3   62.6   704.7      404.7     187.4      met
u_port3   lane 2 write   fast     72.6   49.2   727.4      427.4     200.8      met
u_port3   lane 3 write   slow     127.2  79.1   672.8      372.8     170.9      met
u_port3   lane 3 write   typical  89.2   55.4   710.8      410.8     194.6      met
u_port3   lane 3 write   fast     67.9   43.1   732.1      432.1     206.9      met
u_port3   gearbox write  slow     116.1  127.1  683.9      383.9     122.9      met
u_port3   gearbox write  typical  80.2   91.5   719.8      419.8     158.5      met
u_port3   gearbox write  fast     59.4   71.7   740.6      440.6     178.3      met
u_port3   gearbox read   slow     105.6  46.1   694.4      694.4     203.9      met
u_port3   gearbox read   typical  73.4   32.0   726.6      726.6     218.0      met
u_port3   gearbox read   fast     54.9   24.8   745.1      745.1     225.2      met
u_port4   lane 0 write   slow     156.1  105.5  643.9      343.9     144.5      met
u_port4   lane 0 write   typical  110.9  74.7   689.1      389.1     175.3      met
u_port4   lane 0 write   fast     85.2   58.2   714.8      414.8     191.8      met
u_port4   lane 1 write   slow     131.3  86.2   668.7      368.7     163.8      met
u_port4   lane 1 write   typical  92.0   60.4   708.0      408.0     189.6      met
u_port4   lane 1 write   fast     70.2   47.1   729.8      429.8     202.9      met
u_port4   lane 2 write   slow     136.1  89.0   663.9      363.9     161.0      met
u_port4   lane 2 write   typical  95.3   62.6   704.7      404.7     187.4      met
u_port4   lane 2 write   fast     72.6   49.2   727.4      427.4     200.8      met
u_port4   lane 3 write   slow     127.2  79.1   672.8      372.8     170.9      met
u_port4   lane 3 write   typical  89.2   55.4   710.8      410.8     194.6      met
u_port4   lane 3 write   fast     67.9   43.1   732.1      432.1     206.9      met
u_port4   gearbox write  slow     116.1  127.9  683.9      383.9     122.1      met
u_port4   gearbox write  typical  80.2   92.4   719.8      419.8     157.6      met
u_port4   gearbox write  fast     59.4   72.5   740.6      440.6     177.5      met
u_port4   gearbox read   slow     105.6  46.1   694.4      694.4     203.9      met
u_port4   gearbox read   typical  73.4   32.0   726.6      726.6     218.0      met
u_port4   gearbox read   fast     54.9   24.8   745.1      745.1     225.2      met
u_port5   lane 0 write   slow     156.1  105.5  643.9      343.9     144.5      met
u_port5   lane 0 write   typical  110.9  74.7   689.1      389.1     175.3      met
u_port5   lane 0 write   fast     85.2   58.2   714.8      414.8     191.8      met
u_port5   lane 1 write   slow     131.3  86.2   668.7      368.7     163.8      met
u_port5   lane 1 write   typical  92.0   60.4   708.0      408.0     189.6      met
u_port5   lane 1 write   fast     70.2   47.1   729.8      429.8     202.9      met
u_port5   lane 2 write   slow     136.1  89.0   663.9      363.9     161.0      met
u_port5   lane 2 write   typical  95.3   62.6   704.7      404.7     187.4      met
u_port5   lane 2 write   fast     72.6   49.2   727.4      427.4     200.8      met
u_port5   lane 3 write   slow     127.2  79.1   672.8      372.8     170.9      met
u_port5   lane 3 write   typical  89.2   55.4   710.8      410.8     194.6      met
u_port5   lane 3 write   fast     67.9   43.1   732.1      432.1     206.9      met
u_port5   gearbox write  slow     116.1  129.6  683.9      383.9     120.4      met
u_port5   gearbox write  typical  80.2   93.8   719.8      419.8     156.2      met
u_port5   gearbox write  fast     59.4   73.8   740.6      440.6     176.2      met
u_port5   gearbox read   slow     105.6  46.1   694.4      694.4     203.9      met
u_port5   gearbox read   typical  73.4   32.0   726.6      726.6     218.0      met
u_port5   gearbox read   fast     54.9   24.8   745.1      745.1     225.2      met
u_port6   lane 0 write   slow     156.1  105.5  643.9      343.9     144.5      met
u_port6   lane 0 write   typical  110.9  74.7   689.1      389.1     175.3      met
u_port6   lane 0 write   fast     85.2   58.2   714.8      414.8     191.8      met
u_port6   lane 1 write   slow     131.3  86.2   668.7      368.7     163.8      met
u_port6   lane 1 write   typical  92.0   60.4   708.0      408.0     189.6      met
u_port6   lane 1 write   fast     70.2   47.1   729.8      429.8     202.9      met
u_port6   lane 2 write   slow     136.1  89.0   663.9      363.9     161.0      met
u_port6   lane 2 write   typical  95.3   62.6   704.7      404.7     187.4      met
u_port6   lane 2 write   fast     72.6   49.2   727.4      427.4     200.8      met
u_port6   lane 3 write   slow     127.2  79.1   672.8      372.8     170.9      met
u_port6   lane 3 write   typical  89.2   55.4   710.8      410.8     194.6      met
u_port6   lane 3 write   fast     67.9   43.1   732.1      432.1     206.9      met
u_port6   gearbox write  slow     116.1  129.3  683.9      383.9     120.7      met
u_port6   gearbox write  typical  80.2   93.5   719.8      419.8     156.5      met
u_port6   gearbox write  fast     59.4   73.6   740.6      440.6     176.4      met
u_port6   gearbox read   slow     105.6  46.1   694.4      694.4     203.9      met
u_port6   gearbox read   typical  73.4   32.0   726.6      726.6     218.0      met
u_port6   gearbox read   fast     54.9   24.8   745.1      745.1     225.2      met
u_port7   lane 0 write   slow     156.1  105.5  643.9      343.9     144.5      met
u_port7   lane 0 write   typical  110.9  74.7   689.1      389.1     175.3      met
u_port7   lane 0 write   fast     85.2   58.2   714.8      414.8     191.8      met
u_port7   lane 1 write   slow     131.3  86.2   668.7      368.7     163.8      met
u_port7   lane 1 write   typical  92.0   60.4   708.0      408.0     189.6      met
u_port7   lane 1 write   fast     70.2   47.1   729.8      429.8     202.9      met
u_port7   lane 2 write   slow     136.1  89.0   663.9      363.9     161.0      met
u_port7   lane 2 write   typical  95.3   62.6   704.7      404.7     187.4      met
u_port7   lane 2 write   fast     72.6   49.2   727.4      427.4     200.8      met
u_port7   lane 3 write   slow     127.2  79.1   672.8      372.8     170.9      met
u_port7   lane 3 write   typical  89.2   55.4   710.8      410.8     194.6      met
u_port7   lane 3 write   fast     67.9   43.1   732.1      432.1     206.9      met
u_port7   gearbox write  slow     116.1  128.6  683.9      383.9     121.4      met
u_port7   gearbox write  typical  80.2   93.0   719.8      419.8     157.0      met
u_port7   gearbox write  fast     59.4   73.1   740.6      440.6     176.9      met
u_port7   gearbox read   slow     105.6  46.1   694.4      694.4     203.9      met
u_port7   gearbox read   typical  73.4   32.0   726.6      726.6     218.0      met
u_port7   gearbox read   fast     54.9   24.8   745.1      745.1     225.2      met
========  =============  =======  =====  =====  =========  ========  =========  ======
