# The constraints ask for a clock's mean arrival (at_mean_arrival) at every port group and scan chain, and each
# answer times the whole design, about 70 times at the top. Here it is measured once a clock: the helpers are
# loaded first, and the constraints' own source of them is skipped while they are read.
source /opt/signoff/sdc.tcl
rename ::at_mean_arrival ::handoff_at_mean_arrival
proc ::at_mean_arrival {clock} {
  if {![info exists ::handoff_means($clock)]} {
    set ::handoff_means($clock) [::handoff_at_mean_arrival $clock]
  }
  return $::handoff_means($clock)
}

proc read_constraints {file} {
  rename ::source ::handoff_source
  proc ::source {file args} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      uplevel 1 [list ::handoff_source $file {*}$args]
    }
  }
  read_sdc $file
  rename ::source {}
  rename ::handoff_source ::source
}
