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
run         Sign-off 14
commit      ``c212151``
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

=======  ===========  ====================  =========  ==============  ==========  ====================  =========
corner   worst delay  at                    to 800 ps  least to bound  worst skew  at                    to 250 ps
=======  ===========  ====================  =========  ==============  ==========  ====================  =========
slow     153.8        u_port0 lane 3 write  646.2      346.2           111.3       u_port0 lane 3 write  138.7
typical  109.3        u_port0 lane 3 write  690.7      390.7           79.3        u_port1 lane 3 write  170.7
fast     84.1         u_port0 lane 3 write  715.9      415.9           61.8        u_port0 lane 3 write  188.2
=======  ===========  ====================  =========  ==============  ==========  ====================  =========

The table below gives every pointer at every corner, with the slack of its delay to the 800 ps
limit and to its bound, and of its skew to the 250 ps limit. All figures are in ps.

========  =============  =======  =====  =====  =========  ========  =========  ======
instance  pointer        corner   delay  skew   to 800 ps  to bound  to 250 ps  result
========  =============  =======  =====  =====  =========  ========  =========  ======
u_port0   lane 0 write   slow     131.6  85.6   668.4      368.4     164.4      met
u_port0   lane 0 write   typical  92.3   59.5   707.7      407.7     190.5      met
u_port0   lane 0 write   fast     70.4   46.1   729.6      429.6     203.9      met
u_port0   lane 1 write   slow     134.2  90.1   665.8      365.8     159.9      met
u_port0   lane 1 write   typical  94.3   62.8   705.7      405.7     187.2      met
u_port0   lane 1 write   fast     72.3   49.2   727.7      427.7     200.8      met
u_port0   lane 2 write   slow     129.3  82.2   670.7      370.7     167.8      met
u_port0   lane 2 write   typical  90.7   57.7   709.3      409.3     192.3      met
u_port0   lane 2 write   fast     69.3   44.7   730.7      430.7     205.3      met
u_port0   lane 3 write   slow     153.8  111.3  646.2      346.2     138.7      met
u_port0   lane 3 write   typical  109.3  79.2   690.7      390.7     170.8      met
u_port0   lane 3 write   fast     84.1   61.8   715.9      415.9     188.2      met
u_port0   gearbox write  slow     104.6  92.3   695.4      395.4     157.7      met
u_port0   gearbox write  typical  72.6   68.1   727.4      427.4     181.9      met
u_port0   gearbox write  fast     54.4   54.8   745.6      445.6     195.2      met
u_port0   gearbox read   slow     103.1  43.5   696.9      696.9     206.5      met
u_port0   gearbox read   typical  71.8   30.6   728.2      728.2     219.4      met
u_port0   gearbox read   fast     53.9   23.8   746.1      746.1     226.2      met
u_port1   lane 0 write   slow     131.6  85.6   668.4      368.4     164.4      met
u_port1   lane 0 write   typical  92.3   59.5   707.7      407.7     190.5      met
u_port1   lane 0 write   fast     70.4   46.1   729.6      429.6     203.9      met
u_port1   lane 1 write   slow     134.2  90.1   665.8      365.8     159.9      met
u_port1   lane 1 write   typical  94.3   62.8   705.7      405.7     187.2      met
u_port1   lane 1 write   fast     72.3   49.2   727.7      427.7     200.8      met
u_port1   lane 2 write   slow     129.3  82.2   670.7      370.7     167.8      met
u_port1   lane 2 write   typical  90.7   57.7   709.3      409.3     192.3      met
u_port1   lane 2 write   fast     69.3   44.7   730.7      430.7     205.3      met
u_port1   lane 3 write   slow     153.8  111.3  646.2      346.2     138.7      met
u_port1   lane 3 write   typical  109.3  79.3   690.7      390.7     170.7      met
u_port1   lane 3 write   fast     84.1   61.8   715.9      415.9     188.2      met
u_port1   gearbox write  slow     104.6  93.4   695.4      395.4     156.6      met
u_port1   gearbox write  typical  72.6   69.3   727.4      427.4     180.7      met
u_port1   gearbox write  fast     54.4   55.8   745.6      445.6     194.2      met
u_port1   gearbox read   slow     103.1  43.5   696.9      696.9     206.5      met
u_port1   gearbox read   typical  71.8   30.6   728.2      728.2     219.4      met
u_port1   gearbox read   fast     53.9   23.8   746.1      746.1     226.2      met
u_port2   lane 0 write   slow     131.6  85.6   668.4      368.4     164.4      met
u_port2   lane 0 write   typical  92.3   59.5   707.7      407.7     190.5      met
u_port2   lane 0 write   fast     70.4   46.2   729.6      429.6     203.8      met
u_port2   lane 1 write   slow     134.2  90.1   665.8      365.8     159.9      met
u_port2   lane 1 write   typical  94.3   62.8   705.7      405.7     187.2      met
u_port2   lane 1 write   fast     72.3   49.2   727.7      427.7     200.8      met
u_port2   lane 2 write   slow     129.3  82.2   670.7      370.7     167.8      met
u_port2   lane 2 write   typical  90.7   57.7   709.3      409.3     192.3      met
u_port2   lane 2 write   fast     69.3   44.8   730.7      430.7     205.2      met
u_port2   lane 3 write   slow     153.8  111.3  646.2      346.2     138.7      met
u_port2   lane 3 write   typical  109.3  79.3   690.7      390.7     170.7      met
u_port2   lane 3 write   fast     84.1   61.8   715.9      415.9     188.2      met
u_port2   gearbox write  slow     104.6  93.4   695.4      395.4     156.6      met
u_port2   gearbox write  typical  72.6   69.3   727.4      427.4     180.7      met
u_port2   gearbox write  fast     54.4   55.8   745.6      445.6     194.2      met
u_port2   gearbox read   slow     103.1  43.5   696.9      696.9     206.5      met
u_port2   gearbox read   typical  71.8   30.6   728.2      728.2     219.4      met
u_port2   gearbox read   fast     53.9   23.8   746.1      746.1     226.2      met
u_port3   lane 0 write   slow     131.6  85.6   668.4      368.4     164.4      met
u_port3   lane 0 write   typical  92.3   59.5   707.7      407.7     190.5      met
u_port3   lane 0 write   fast     70.4   46.2   729.6      429.6     203.8      met
u_port3   lane 1 write   slow     134.2  90.1   665.8      365.8     159.9      met
u_port3   lane 1 write   typical  94.3   62.8   705.7      405.7     187.2      met
u_port3   lane 1 write   fast     72.3   49.2   727.7      427.7     200.8      met
u_port3   lane 2 write   slow     129.3  82.2   670.7      370.7     167.8      met
u_port3   lane 2 write   typical  90.7   57.7   709.3      409.3     192.3      met
u_port3   lane 2 write   fast     69.3   44.8   730.7      430.7     205.2      met
u_port3   lane 3 write   slow     153.8  111.3  646.2      346.2     138.7      met
u_port3   lane 3 write   typical  109.3  79.3   690.7      390.7     170.7      met
u_port3   lane 3 write   fast     84.1   61.8   715.9      415.9     188.2      met
u_port3   gearbox write  slow     104.6  92.8   695.4      395.4     157.2      met
u_port3   gearbox write  typical  72.6   68.5   727.4      427.4     181.5      met
u_port3   gearbox write  fast     54.4   55.1   745.6      445.6     194.9      met
u_port3   gearbox read   slow     103.1  43.5   696.9      696.9     206.5      met
u_port3   gearbox read   typical  71.8   30.6   728.2      728.2     219.4      met
u_port3   gearbox read   fast     53.9   23.8   746.1      746.1     226.2      met
u_port4   lane 0 write   slow     131.6  85.6   668.4      368.4     164.4      met
u_port4   lane 0 write   typical  92.3   59.5   707.7      407.7     190.5      met
u_port4   lane 0 write   fast     70.4   46.1   729.6      429.6     203.9      met
u_port4   lane 1 write   slow     134.2  90.1   665.8      365.8     159.9      met
u_port4   lane 1 write   typical  94.3   62.8   705.7      405.7     187.2      met
u_port4   lane 1 write   fast     72.3   49.2   727.7      427.7     200.8      met
u_port4   lane 2 write   slow     129.3  82.2   670.7      370.7     167.8      met
u_port4   lane 2 write   typical  90.7   57.7   709.3      409.3     192.3      met
u_port4   lane 2 write   fast     69.3   44.7   730.7      430.7     205.3      met
u_port4   lane 3 write   slow     153.8  111.3  646.2      346.2     138.7      met
u_port4   lane 3 write   typical  109.3  79.3   690.7      390.7     170.7      met
u_port4   lane 3 write   fast     84.1   61.8   715.9      415.9     188.2      met
u_port4   gearbox write  slow     104.6  94.1   695.4      395.4     155.9      met
u_port4   gearbox write  typical  72.6   69.9   727.4      427.4     180.1      met
u_port4   gearbox write  fast     54.4   56.5   745.6      445.6     193.5      met
u_port4   gearbox read   slow     103.1  43.5   696.9      696.9     206.5      met
u_port4   gearbox read   typical  71.8   30.6   728.2      728.2     219.4      met
u_port4   gearbox read   fast     53.9   23.8   746.1      746.1     226.2      met
u_port5   lane 0 write   slow     131.6  85.6   668.4      368.4     164.4      met
u_port5   lane 0 write   typical  92.3   59.5   707.7      407.7     190.5      met
u_port5   lane 0 write   fast     70.4   46.1   729.6      429.6     203.9      met
u_port5   lane 1 write   slow     134.2  90.1   665.8      365.8     159.9      met
u_port5   lane 1 write   typical  94.3   62.8   705.7      405.7     187.2      met
u_port5   lane 1 write   fast     72.3   49.2   727.7      427.7     200.8      met
u_port5   lane 2 write   slow     129.3  82.2   670.7      370.7     167.8      met
u_port5   lane 2 write   typical  90.7   57.7   709.3      409.3     192.3      met
u_port5   lane 2 write   fast     69.3   44.7   730.7      430.7     205.3      met
u_port5   lane 3 write   slow     153.8  111.3  646.2      346.2     138.7      met
u_port5   lane 3 write   typical  109.3  79.3   690.7      390.7     170.7      met
u_port5   lane 3 write   fast     84.1   61.8   715.9      415.9     188.2      met
u_port5   gearbox write  slow     104.6  96.0   695.4      395.4     154.0      met
u_port5   gearbox write  typical  72.6   71.5   727.4      427.4     178.5      met
u_port5   gearbox write  fast     54.4   58.0   745.6      445.6     192.0      met
u_port5   gearbox read   slow     103.1  43.5   696.9      696.9     206.5      met
u_port5   gearbox read   typical  71.8   30.6   728.2      728.2     219.4      met
u_port5   gearbox read   fast     53.9   23.8   746.1      746.1     226.2      met
u_port6   lane 0 write   slow     131.6  85.6   668.4      368.4     164.4      met
u_port6   lane 0 write   typical  92.3   59.5   707.7      407.7     190.5      met
u_port6   lane 0 write   fast     70.4   46.2   729.6      429.6     203.8      met
u_port6   lane 1 write   slow     134.2  90.1   665.8      365.8     159.9      met
u_port6   lane 1 write   typical  94.3   62.8   705.7      405.7     187.2      met
u_port6   lane 1 write   fast     72.3   49.2   727.7      427.7     200.8      met
u_port6   lane 2 write   slow     129.3  82.2   670.7      370.7     167.8      met
u_port6   lane 2 write   typical  90.7   57.7   709.3      409.3     192.3      met
u_port6   lane 2 write   fast     69.3   44.7   730.7      430.7     205.3      met
u_port6   lane 3 write   slow     153.8  111.3  646.2      346.2     138.7      met
u_port6   lane 3 write   typical  109.3  79.3   690.7      390.7     170.7      met
u_port6   lane 3 write   fast     84.1   61.8   715.9      415.9     188.2      met
u_port6   gearbox write  slow     104.6  95.2   695.4      395.4     154.8      met
u_port6   gearbox write  typical  72.6   71.0   727.4      427.4     179.0      met
u_port6   gearbox write  fast     54.4   57.4   745.6      445.6     192.6      met
u_port6   gearbox read   slow     103.1  43.5   696.9      696.9     206.5      met
u_port6   gearbox read   typical  71.8   30.6   728.2      728.2     219.4      met
u_port6   gearbox read   fast     53.9   23.8   746.1      746.1     226.2      met
u_port7   lane 0 write   slow     131.6  85.6   668.4      368.4     164.4      met
u_port7   lane 0 write   typical  92.3   59.5   707.7      407.7     190.5      met
u_port7   lane 0 write   fast     70.4   46.2   729.6      429.6     203.8      met
u_port7   lane 1 write   slow     134.2  90.1   665.8      365.8     159.9      met
u_port7   lane 1 write   typical  94.3   62.8   705.7      405.7     187.2      met
u_port7   lane 1 write   fast     72.3   49.2   727.7      427.7     200.8      met
u_port7   lane 2 write   slow     129.3  82.2   670.7      370.7     167.8      met
u_port7   lane 2 write   typical  90.7   57.7   709.3      409.3     192.3      met
u_port7   lane 2 write   fast     69.3   44.7   730.7      430.7     205.3      met
u_port7   lane 3 write   slow     153.8  111.3  646.2      346.2     138.7      met
u_port7   lane 3 write   typical  109.3  79.3   690.7      390.7     170.7      met
u_port7   lane 3 write   fast     84.1   61.8   715.9      415.9     188.2      met
u_port7   gearbox write  slow     104.6  94.6   695.4      395.4     155.4      met
u_port7   gearbox write  typical  72.6   70.2   727.4      427.4     179.8      met
u_port7   gearbox write  fast     54.4   56.7   745.6      445.6     193.3      met
u_port7   gearbox read   slow     103.1  43.5   696.9      696.9     206.5      met
u_port7   gearbox read   typical  71.8   30.6   728.2      728.2     219.4      met
u_port7   gearbox read   fast     53.9   23.8   746.1      746.1     226.2      met
========  =============  =======  =====  =====  =========  ========  =========  ======
