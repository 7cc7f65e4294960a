suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
source [file dirname [info script]]/mean_arrival.tcl

# The inputs' driving cell would be counted into every arc of the model, so the constraints are read without it,
# as for the partition's views.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(HANDOFF_CORNER) $::env(HANDOFF_OUT)

# write_timing_model ends a clock's tree at the partitions' clock pins and leaves out their own trees, so a lane or
# transmit clock, which clocks no register of the top, gets a clock tree path of about 0 ps. Every clock pin's
# paths are written again from the latency with the partitions' trees, without derates, as the model is timed.
unset_timing_derate
set in [open $::env(HANDOFF_OUT)]
set model [read $in]
close $in
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $report]
  if {[llength $latencies] != 6} {
    puts "ERROR: no rise and fall latency of [get_name $clock] in\n$report"
    exit 1
  }
  lassign $latencies - min_rise max_rise - min_fall max_fall
  foreach source [get_property $clock sources] {
    set start [string first "\n    pin(\"[get_full_name $source]\") \{" $model]
    set end [string first "\n    \}" $model $start]
    set pin [string range $model $start $end]
    foreach {type rise fall} [list min $min_rise $min_fall max $max_rise $max_fall] {
      set pattern {(TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
      set count [regsub [string map [list TYPE $type] $pattern] $pin "\\1$rise\\2$fall" pin]
      if {$start < 0 || $count != 1} {
        puts "ERROR: no ${type}_clock_tree_path at pin [get_full_name $source] in $::env(HANDOFF_OUT)"
        exit 1
      }
    }
    puts "clock tree path [get_name $clock]: min $min_rise $min_fall, max $max_rise $max_fall (rise, fall)"
    set model [string replace $model $start $end $pin]
  }
}
set out [open $::env(HANDOFF_OUT) w]
puts -nonewline $out $model
close $out
