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
foreach lane $lanes {
  create_clock -name rx_lclk$lane -period $lane_period [get_ports rx_lclk$lane]
}
create_clock -name tx_pclk -period $tx_period [get_ports tx_pclk]

if {$shift} {
  set_clock_uncertainty -setup 300 [all_clocks]
} else {
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 37.5 [get_clocks {rx_lclk* tx_pclk}]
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

# receive lanes, timed from the lane clock's edge at its pin; 20 ps each way for a mismatch of clock and data
# in the top's edge strip
foreach lane $lanes {
  set rx_inputs [get_ports [list rx_data$lane* rx_ctl$lane]]
  set_input_delay -clock rx_lclk$lane -max 833 $rx_inputs
  set_input_delay -clock rx_lclk$lane -min 793 $rx_inputs
}

# transmit lanes, timed against the transmit clock's edge at its pin; the top's edge strip takes 40 ps
set tx_outputs [get_ports {tx_data* tx_ctl*}]
set_output_delay -clock tx_pclk -max 853 $tx_outputs
set_output_delay -clock tx_pclk -min 0 $tx_outputs

# crossbar and configuration, registered at both levels; 720 ps of the cycle lie outside the partition
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {xbar_flit_in* cfg_sel cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {xbar_tag_* xbar_flit_out* xbar_staging_free xbar_credit_* xbar_link_up cfg_rdata*}]
set_input_delay {*}$core_outside -max 720 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 720 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# The grant starts the SRAM read in the cycle it arrives. At the top it comes straight from the allocator's
# register, so only clock to output, the channel wire and the skew between the levels lie outside.
set grant_inputs [get_ports {xbar_grant_*}]
set_input_delay {*}$core_outside -max 550 $grant_inputs
set_input_delay {*}$core_outside -min 0 $grant_inputs

# scan chains, each on its own clock
set chain_clocks {core_clk core_clk core_clk rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3 tx_pclk}
foreach chain {0 1 2 3 4 5 6 7} {
  set clock [lindex $chain_clocks $chain]
  set outside [at_mean_arrival $clock]
  set budget [expr {$shift ? 4000 : 400}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable is static in sign-off's modes but free in the flow, so that clock gate enables and shift paths are
# repaired. It reaches every domain, so beyond its core_clk budget it is bounded from its pin, like a reset.
if {$mode eq "flow"} {
  # against the clock's edge, not the tree's mean arrival, which the latency-free bound below would count
  set_input_delay -clock core_clk -max 200 [get_ports scan_en]
  set_input_delay -clock core_clk -min 0 [get_ports scan_en]
  set_max_delay 800 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# crossings
set sync_first [get_cells -regexp {.*\.stage1(\[[0-9]+\])?\$_DFF_P_}]
set write_sync {}
set read_sync {}
foreach cell $sync_first {
  if {[regexp {\.(u_wptr_sync|u_write_sync)\.} [get_full_name $cell]]} {
    lappend write_sync $cell
  } elseif {[regexp {(u_lane_core_sync|u_tx_core_sync)\.} [get_full_name $cell]]} {
    # these sample a core_clk reset synchronizer, so they are timed in core_clk
    continue
  } else {
    lappend read_sync $cell
  }
}
set lane_words [get_cells -regexp {.*\.u_rx_lane\.g_entry.*\.word.*\$_DFF.*}]
set gearbox_words [get_cells -regexp {.*u_tx_gearbox\.g_entry.*\.data.*\$_DFF.*}]
set reset_sync [get_cells -filter "ref_name =~ DFFASR*" *]
set reset_ports [get_ports {core_rst_n rx_rst_n* tx_rst_n}]

# Elastic buffer and gearbox write pointers are Gray counts that enter the reading clock through a synchronizer.
# They are held to 500 ps, not 800, so that the pass-through latency stays within its limit; hold has no meaning
# across the clocks.
set_max_delay 500 -ignore_clock_latency -to [get_pins -of_objects $write_sync -filter "name == D"]
set_false_path -hold -to [get_pins -of_objects $write_sync -filter "name == D"]

# The gearbox read pointer and single-bit flags such as the ALIGN request also cross through a synchronizer.
# The 800 ps bound keeps the pointer's bits in order; hold has no meaning across the clocks.
set_max_delay 800 -ignore_clock_latency -to [get_pins -of_objects $read_sync -filter "name == D"]
set_false_path -hold -to [get_pins -of_objects $read_sync -filter "name == D"]

# Buffer words are read in the other clock only after the write pointer that covers them has passed two
# synchronizer stages, so they are stable for two cycles when read. They keep the 800 ps bound of a crossing.
set_max_delay 800 -ignore_clock_latency -from $lane_words -to [get_clocks core_clk]
set_false_path -hold -from $lane_words -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from $gearbox_words -to [get_clocks tx_pclk]
set_false_path -hold -from $gearbox_words -to [get_clocks tx_pclk]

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
if {!$shift} {
  set_max_delay 800 -ignore_clock_latency -to [get_pins -of_objects $reset_sync -filter "name == RESETN"]
  set_false_path -hold -to [get_pins -of_objects $reset_sync -filter "name == RESETN"]
}
