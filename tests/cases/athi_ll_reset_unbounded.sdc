# Bad case for flow/check_constraints.tcl: the top's constraints without the max delay bound from the reset ports.
# Every set_max_delay whose -from names a port is dropped, so the partitions' reset pins are reached by unbounded,
# unclocked paths, and the check must fail on them.
rename ::set_max_delay ::case_set_max_delay
proc ::set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    set first [lindex [lindex $args [expr {$from + 1}]] 0]
    if {[lsearch -exact [get_ports -quiet *] $first] >= 0} {
      puts "bad case: set_max_delay $args dropped"
      return
    }
  }
  eval ::case_set_max_delay $args
}
source [file dirname [info script]]/../../constraints/athi_ll.sdc
rename ::set_max_delay {}
rename ::case_set_max_delay ::set_max_delay
