# Loads one corner and one mode in sta for the project's checks: the partition alone, or the top with the partition's
# netlist in each of its eight instances. A SPEF path may hold the word CORNER, which is replaced by the corner's tag (SS, TT or FF).
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "ERROR: $what '$path' is missing"
    exit 1
  }
  return $path
}

# CHECK_SCALE below 1 tightens every limit of a check, to see it fail
set scale [setting CHECK_SCALE 1.0]
if {!($scale > 0 && $scale <= 1)} {
  puts "ERROR: CHECK_SCALE $scale can only tighten"
  exit 1
}
set corner [setting CHECK_CORNER slow]
set mode [setting CHECK_MODE func]
set project [file normalize [file dirname [info script]]/../..]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner] || $mode ni {func shift}} {
  puts "ERROR: corner '$corner' or mode '$mode' unknown"
  exit 1
}
set port_netlist [need_file [setting CHECK_PORT_NETLIST] "partition netlist"]
# sign-off names its SPEF files by the corner's tag (SS, TT, FF)
set tag [dict get $corner_tags $corner]
set port_spef [need_file [string map [list CORNER $tag] [setting CHECK_PORT_SPEF]] "partition SPEF"]
set top_netlist [setting CHECK_TOP_NETLIST]
set top_spef [string map [list CORNER $tag] [setting CHECK_TOP_SPEF]]
set flat [expr {$top_netlist ne ""}]
if {$flat} {
  need_file $top_netlist "top netlist"
  need_file $top_spef "top SPEF"
}

# libraries of the corner, LVT and SLVT; the partition is read as its netlist, never as its abstract
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get $corner_tags $corner]
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
    if {[string match *DFFHQN* $file]} continue
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# netlists and parasitics
read_verilog $port_netlist
if {$flat} {
  read_verilog $top_netlist
  if {![link_design athi_ll]} {
    puts "ERROR: athi_ll does not link"
    exit 1
  }
  set partitions [lmap cell [get_cells -filter "ref_name == athi_port" *] {get_full_name $cell}]
  if {[llength $partitions] != 8} {
    puts "ERROR: [llength $partitions] instances of athi_port in the top, eight expected"
    exit 1
  }
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $port_spef
  }
} else {
  if {![link_design athi_port]} {
    puts "ERROR: athi_port does not link"
    exit 1
  }
  set partitions {}
  read_spef $port_spef
}

# A clock port that still drives its registers directly has no tree yet, so its clocks stay ideal.
set clock_loads [get_pins -quiet -of_objects [get_nets core_clk]]
set tree_built [expr {[llength $clock_loads] < 64}]
set ::clock_tree_built $tree_built
set ::SIGNOFF_MODE $mode

# The SDCs source the sign-off helpers for port budgets; they are loaded once here, and each clock's latency mean is
# measured once, although the SDCs ask for it at every port group.
source /opt/signoff/sdc.tcl
rename ::at_mean_arrival ::checks_at_mean_arrival
proc ::at_mean_arrival {clock} {
  if {![info exists ::checks_means($clock)]} {
    set ::checks_means($clock) [::checks_at_mean_arrival $clock]
  }
  return $::checks_means($clock)
}
rename ::source ::checks_source
proc ::source {file args} {
  if {$file eq "/opt/signoff/sdc.tcl"} return
  uplevel 1 [list ::checks_source $file {*}$args]
}

# sta keeps the escape of a bracket inside a name read from Verilog (stage1\[0\]), where openroad, which signs off,
# drops it, so every regular expression of the SDCs also accepts an escape before a bracket.
rename ::get_cells ::checks_get_cells
proc ::get_cells {args} {
  if {"-regexp" in $args} {
    lset args end [string map [list {\[} {\\?\[} {\]} {\\?\]}] [lindex $args end]]
  }
  uplevel 1 [list ::checks_get_cells {*}$args]
}
read_sdc $project/constraints/[expr {$flat ? "athi_ll" : "athi_port"}].sdc

# In the flat design the partition's own crossings are constrained inside each instance. Its SDC is read there with
# the commands for clocks, ports and drivers made empty, because the top's SDC sets those, and with its clock names
# turned into the top's. An exception whose objects are all ports of the partition is left out: the top's bound
# from its own reset pins covers those paths.
set quiet_commands {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate
  set_input_delay set_output_delay}
proc instance_exception {command args} {
  for {set i 0} {$i < [llength $args] - 1} {incr i} {
    if {[lindex $args $i] in {-from -to -through} && ![llength [lindex $args $i+1]]} {
      return
    }
  }
  ::checks_saved_$command {*}$args
}
foreach instance $partitions {
  regexp {([0-9]+)$} $instance -> port
  set wrapped [concat $quiet_commands {get_ports get_clocks at_mean_arrival set_max_delay set_false_path}]
  foreach command $wrapped {
    rename ::$command ::checks_saved_$command
  }
  foreach command $quiet_commands {
    proc ::$command {args} {}
  }
  proc ::get_ports {args} {}
  proc ::at_mean_arrival {clock} {}
  proc ::get_clocks {args} [string map [list PORT $port] {
    ::checks_saved_get_clocks {*}[regsub -all {(^|[\s\{])(rx_lclk|tx_pclk)} $args {\1pPORT_\2}]
  }]
  proc ::set_max_delay {args} {instance_exception set_max_delay {*}$args}
  proc ::set_false_path {args} {instance_exception set_false_path {*}$args}
  sta::set_current_instance [get_cells $instance]
  read_sdc $project/constraints/athi_port.sdc
  sta::set_current_instance [sta::top_instance]
  foreach command $wrapped {
    rename ::$command {}
    rename ::checks_saved_$command ::$command
  }
}
rename ::source {}
rename ::checks_source ::source
rename ::get_cells {}
rename ::checks_get_cells ::get_cells

# constraints added to the design's, such as a test case
foreach file [setting CHECK_EXTRA_SDC] {
  read_sdc [need_file $file "extra SDC"]
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

puts "loaded [expr {$flat ? "athi_ll with athi_port in [llength $partitions] instances" : "athi_port alone"}],\
  corner $corner, mode $mode, clocks [expr {$tree_built ? "propagated" : "ideal (no tree)"}]"
