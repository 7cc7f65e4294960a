suppress_message STA 1212

# All three corners are loaded, so the register that the port budgets count from (at_mean_arrival) is the one
# nearest the mean arrival at every corner.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DB)

# Without -corner, read_spef leaves the second corner with other wire loads, so each corner reads its own.
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
source [file dirname [info script]]/mean_arrival.tcl
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The written constraints carry no units, and ASAP7's libraries count in ps and fF.
set written $::env(HANDOFF_OUT).written
write_sdc -no_timestamp $written
set in [open $written]
set out [open $::env(HANDOFF_OUT) w]
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out [read $in]
close $in
close $out
file delete $written

report_tns -digits 1
report_wns -digits 1
