# Read after the design's constraints through CHECK_EXTRA_SDC. The wire into bit 1 of the lane 2 elastic buffer
# write pointer's first stage, in the first instance found, is given 700 ps, so that pointer's delay goes past
# 800 ps and its skew past 250 ps, and gray_buses.tcl and the Gray report must fail on it.
set slow_stage [lindex [get_cells -hierarchical -regexp {.*g_lane\\?\[2\\?\]\.u_wptr_sync\.stage1\\?\[1\\?\]\$_DFF_P_}] 0]
set slow_input [get_pins -of_objects $slow_stage -filter "name == D"]
set slow_driver [get_pins -of_objects [get_nets -of_objects $slow_input] -filter "direction == output"]
set_assigned_delay -net -from $slow_driver -to $slow_input 700
puts "bad case: 700 ps on the wire into [get_full_name $slow_input]"
