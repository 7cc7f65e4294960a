# Delay and bit-to-bit skew of every Gray pointer bus, in every instance of the partition, at one corner.
# CHECK_REPORT names the report that scripts/gray_report.py reads; the rest is read by load_design.tcl.
source [file dirname [info script]]/load_design.tcl

set report_file [setting CHECK_REPORT $project/build/checks/gray_buses_$corner.rpt]
set delay_limit [expr {800.0 * $scale}]
set write_pointer_bound [expr {500.0 * $scale}]
set skew_limit [expr {250.0 * $scale}]

# Every multi-bit synchronizer in the partition takes a Gray pointer: four elastic buffer write pointers and the
# gearbox's write and read pointers. Single-bit synchronizers carry flags and resets. The top has no Gray pointer,
# and is searched as well so that one added there is counted.
set scopes [expr {$flat ? [concat [list {}] $partitions] : {{}}}]
proc expected_buses {scope} {
  return [expr {$::flat && $scope eq "" ? 0 : 6}]
}

proc scope_name {scope} {
  if {$scope ne ""} {
    return $scope
  }
  return [expr {$::flat ? "athi_ll" : "athi_port"}]
}

# first stages by the name that the constraints give them
proc first_stages {scope} {
  set buses {}
  foreach cell [get_cells -quiet [expr {$scope eq "" ? "*stage1*" : "$scope/*stage1*"}]] {
    if {[regexp {^(.*)\.stage1\\?\[([0-9]+)\\?\]\$_DFF_P_$} [get_name $cell] -> bus bit]} {
      dict set buses $bus $bit $cell
    }
  }
  return $buses
}

# the worst edge's arrival, or nothing where the timer has none
proc arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$times]
}

# Before the tree the clocks are ideal and reach every clock pin at 0.
proc clock_arrival {pin} {
  return [expr {$::tree_built ? [get_property $pin arrival_max_rise] : 0.0}]
}

proc clock_of {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

set misses {}
proc miss {text} {
  lappend ::misses "MISS: $text"
}

# A driver without parasitics times as a bare pin and would make the bus look fast.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_report [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation_report \n] {
  if {[regexp {^ (\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  } elseif {$line ne "" && ![regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
    puts "ERROR: parasitic annotation report line not understood: $line"
    exit 1
  }
}

# arrivals of both sides
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set rows {}
set total 0
foreach scope $scopes {
  set instance [scope_name $scope]
  set buses [first_stages $scope]
  if {[dict size $buses] != [expected_buses $scope]} {
    miss "$instance has [dict size $buses] Gray buses, [expected_buses $scope] expected"
  }
  dict for {bus bits} $buses {
    incr total
    set worst_delay -1e9
    set late {}
    set early {}
    set source ""
    set from_clock ""
    set to_clock ""
    set bus_missed 0
    foreach bit [lsort -integer [dict keys $bits]] {
      set cell [dict get $bits $bit]
      set data_pin [get_pins -of_objects $cell -filter "name == D"]
      set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]

      # launching register: the clock pin just ahead of the path's start
      set path_end [lindex [find_timing_paths -path_delay max -to $data_pin] 0]
      if {$path_end eq ""} {
        miss "$instance $bus\[$bit\] has no path to its synchronizer"
        set bus_missed 1
        continue
      }
      # Path objects die at the next timing query, so everything is taken from the path first. Its pins run from
      # the endpoint back to the clock source.
      set pins [[$path_end path] pins]
      set start_pin [[[$path_end path] start_path] pin]
      set start_index [lsearch -exact $pins $start_pin]
      set launch_pin [lindex $pins [expr {$start_index + 1}]]
      set start_name [string range [get_full_name $start_pin] [string length [expr {$scope eq "" ? "" : "$scope/"}]] end]
      foreach pin [lrange $pins 0 $start_index] {
        if {[get_property $pin direction] eq "output" && [dict exists $unannotated [get_full_name $pin]]} {
          miss "$instance $bus\[$bit\] has no parasitics on the net of [get_full_name $pin]"
          set bus_missed 1
        }
      }
      set late_arrival [arrival $data_pin max]
      set early_arrival [arrival $data_pin min]
      if {$late_arrival eq "" || $early_arrival eq ""} {
        miss "$instance $bus\[$bit\] has no arrival at its synchronizer"
        set bus_missed 1
        continue
      }
      set delay [expr {$late_arrival - [clock_arrival $launch_pin]}]
      set worst_delay [expr {max($worst_delay, $delay)}]
      set capture [clock_arrival $clock_pin]
      lappend late [expr {$late_arrival - $capture}]
      lappend early [expr {$early_arrival - $capture}]
      if {$source eq ""} {
        set source [regsub {\\?\[[0-9]+\\?\][^\[]*$} $start_name {}]
        set from_clock [clock_of $launch_pin]
        set to_clock [clock_of $clock_pin]
      }
    }
    if {![llength $late]} continue
    set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    set bound [expr {[regexp {u_wptr_sync|u_write_sync} $bus] ? $write_pointer_bound : $delay_limit}]
    set status ok
    if {$bus_missed || $worst_delay > $bound || $skew > $skew_limit || $from_clock eq $to_clock
        || ![string match *gray* $source]} {
      set status MISS
      miss [format "%s %s delay %.1f ps (bound %.0f), skew %.1f ps (limit %.0f), %s to %s from %s" $instance $bus \
        $worst_delay $bound $skew $skew_limit $from_clock $to_clock $source]
    }
    lappend rows [list $instance $bus [dict size $bits] $source $from_clock $to_clock $worst_delay $bound $skew $status]
  }
}

# report for the hand-over
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Gray pointer buses, corner $corner, mode $mode, [expr {$flat ? {flat athi_ll} : {athi_port alone}}]"
puts $out "netlists: [concat $top_netlist $port_netlist]"
puts $out "parasitics: [concat $top_spef $port_spef]"
puts $out "delay: launching clock pin to synchronizer D, worst bit; skew: latest minus earliest bit at D, each taken\
  against its synchronizer's clock edge; limits $delay_limit ps ($write_pointer_bound ps for write pointers), skew $skew_limit ps"
puts $out ""
set format "%-9s %-36s %4s %-34s %-11s %-11s %7s %6s %7s %s"
puts $out [format $format instance synchronizer bits source from to delay bound skew status]
foreach row $rows {
  lassign $row instance bus bits source from to delay bound skew status
  puts $out [format $format $instance $bus $bits $source $from $to [format %.1f $delay] [format %.0f $bound] \
    [format %.1f $skew] $status]
}
puts $out ""
foreach line $misses {
  puts $out $line
}
puts $out "result: $total buses in [llength $scopes] scopes, [llength $misses] misses"
close $out

set worst_delay_row [lindex [lsort -real -decreasing -index 6 $rows] 0]
set worst_skew_row [lindex [lsort -real -decreasing -index 8 $rows] 0]
puts [format "gray buses: %d in %d instances, corner %s" $total [expr {$flat ? [llength $partitions] : 1}] $corner]
if {[llength $rows]} {
  puts [format "  worst delay %.1f ps (bound %.0f) at %s %s" [lindex $worst_delay_row 6] [lindex $worst_delay_row 7] \
    [lindex $worst_delay_row 0] [lindex $worst_delay_row 1]]
  puts [format "  worst skew  %.1f ps (limit %.0f) at %s %s" [lindex $worst_skew_row 8] $skew_limit \
    [lindex $worst_skew_row 0] [lindex $worst_skew_row 1]]
}
puts "  report: $report_file"
foreach line $misses {
  puts $line
}
puts "gray buses: [expr {[llength $misses] ? "FAIL ([llength $misses] misses)" : "PASS"}]"
exit [expr {[llength $misses] > 0}]
