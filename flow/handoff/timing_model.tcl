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
