source /opt/signoff/sdc.tcl

# mode: func or shift from sign-off, otherwise the flow's
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set shift [expr {$mode eq "shift"}]
set ports {0 1 2 3 4 5 6 7}
set lanes {0 1 2 3}

# clocks
if {$shift} {
  set core_period 10000
  set lane_period 10000
  set tx_period 10000
} else {
  set core_period 1000
  set lane_period 1249.7
  set tx_period 1250
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
foreach port $ports {
  foreach lane $lanes {
    create_clock -name p${port}_rx_lclk$lane -period $lane_period [get_ports p${port}_rx_lclk$lane]
  }
  create_clock -name p${port}_tx_pclk -period $tx_period [get_ports p${port}_tx_pclk]
}

if {$shift} {
  set_clock_uncertainty -setup 300 [all_clocks]
} else {
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 37.5 [get_clocks {p*_rx_lclk* p*_tx_pclk}]
  set_clock_uncertainty -setup 300 [get_clocks reg_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]

# scan controls
# func holds the scan enable low, so clock gates run as in use
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Test mode hands each internal reset to its pin, which would join the synchronizers of two domains in the flow,
# so the flow keeps it low as func does; shift times the bypass.
if {!$shift} {
  set_case_analysis 0 [get_ports test_mode]
}
# shift holds both high, which opens every clock gate and hands every reset to its pin
if {$shift} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers, loads and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the register file has only a typical view, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PHY lanes, timed from the lane or transmit clock's edge at its pin
foreach port $ports {
  foreach lane $lanes {
    set rx_inputs [get_ports [list p${port}_rx_data$lane* p${port}_rx_ctl$lane]]
    set_input_delay -clock p${port}_rx_lclk$lane -max 813 $rx_inputs
    set_input_delay -clock p${port}_rx_lclk$lane -min 813 $rx_inputs
  }
  set tx_outputs [get_ports [list p${port}_tx_data* p${port}_tx_ctl*]]
  set_output_delay -clock p${port}_tx_pclk -max 813 $tx_outputs
  set_output_delay -clock p${port}_tx_pclk -min 0 $tx_outputs
}

# mesh channels
set core_outside [at_mean_arrival core_clk]
set mesh_inputs [get_ports {mesh_inj_valid* mesh_inj_data* mesh_ej_ready*}]
set mesh_outputs [get_ports {mesh_inj_ready* mesh_ej_valid* mesh_ej_data*}]
set_input_delay {*}$core_outside -max 400 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 400 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# register port
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# scan chains: 8N+k of port N (k 0 to 2 core, 3 to 6 lanes, 7 transmit), then 64 to 66 core and 67 register
for {set chain 0} {$chain < 68} {incr chain} {
  set port [expr {$chain / 8}]
  set k [expr {$chain % 8}]
  if {$chain >= 64} {
    set clock [expr {$chain == 67 ? "reg_clk" : "core_clk"}]
  } elseif {$k < 3} {
    set clock core_clk
  } elseif {$k < 7} {
    set clock p${port}_rx_lclk[expr {$k - 3}]
  } else {
    set clock p${port}_tx_pclk
  }
  set outside [at_mean_arrival $clock]
  set budget [expr {$shift ? 4000 : 400}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable is static in sign-off's modes but free in the flow, so that clock gate enables and shift paths are
# repaired. It reaches every domain, so beyond its core_clk budget it is bounded from its pin, like a reset. The
# bound is the shift budget of 4 ns: at 800 ps the enable's path through the band into the partitions' pins was
# the worst endpoint of every repair, which the sign-off modes never time.
if {$mode eq "flow"} {
  # against the clock's edge, not the tree's mean arrival, which the latency-free bound below would count
  set_input_delay -clock core_clk -max 200 [get_ports scan_en]
  set_input_delay -clock core_clk -min 0 [get_ports scan_en]
  set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]

  # The allocator's reset copy and the scan enable reach over 10,000 loads across the band. Without a fanout
  # limit, placement repair strung their buffers into chains of 40 along the wire (1.3 ns). At 24, buffers of
  # 24 loads spread over up to 150 um broke the slew limit once routed (athi_ll route 3).
  set_max_fanout 16 [current_design]
}

# crossings
set sync_first [get_cells -regexp {.*\.stage1(\[[0-9]+\])?\$_DFF_P_}]
set request_words [get_cells -regexp {.*u_reg_port\.hold_[a-z]+(\[[0-9]+\])?\$.*}]
set answer_words [get_cells -regexp {.*u_reg_port\.core_rdata(\[[0-9]+\])?\$.*}]
set reset_sync [get_cells -filter "ref_name =~ DFFASR*" *]
set reset_ports [get_ports {core_rst_n reg_rst_n p*_rx_rst_n* p*_tx_rst_n}]

# The register request and its acknowledge cross between reg_clk and core_clk through a synchronizer.
# The 800 ps bound is the one every crossing keeps; hold has no meaning across the clocks.
set_max_delay 800 -ignore_clock_latency -to [get_pins -of_objects $sync_first -filter "name == D"]
set_false_path -hold -to [get_pins -of_objects $sync_first -filter "name == D"]

# Address, write data and read data are held by the handshake and read only after the request or the
# acknowledge has passed two synchronizer stages.
set_max_delay 800 -ignore_clock_latency -from $request_words -to [get_clocks core_clk]
set_false_path -hold -from $request_words -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from $answer_words -to [get_clocks reg_clk]
set_false_path -hold -from $answer_words -to [get_clocks reg_clk]

# Reset pins are asynchronous and are released through a synchronizer in each domain.
# They keep an 800 ps bound; hold is not defined for them.
# The tester holds every reset pin deasserted while it shifts (interface manual, Scan), so shift holds them at 1.
if {$shift} {
  set_case_analysis 1 $reset_ports
} else {
  set_max_delay 800 -ignore_clock_latency -from $reset_ports
  set_false_path -hold -from $reset_ports
}

# A reset carried from one domain into another clears its synchronizer asynchronously.
# The bound covers that crossing; removal is left out because release is synchronized.
# The top's synchronizers are cleared by the reset pins alone (core_rst_n also clears the register clock's copy of
# the core reset), which shift holds.
if {!$shift} {
  set_max_delay 800 -ignore_clock_latency -to [get_pins -of_objects $reset_sync -filter "name == RESETN"]
  set_false_path -hold -to [get_pins -of_objects $reset_sync -filter "name == RESETN"]
}
