set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_SOURCE)
set name $::env(DESIGN_NAME)

# one corner a session
# With both corners loaded, write_timing_model gives the fast view the slow clock to output.
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "ABSTRACT_CORNER is $corner, not slow, typical or fast" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}

# The pins' driving cell would be counted into every arc of the model (about 25 ps), so the constraints are read
# without it. The top gives each pin its real driver.
rename ::set_driving_cell ::partition_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(ATHI_SDC)
rename ::set_driving_cell {}
rename ::partition_set_driving_cell ::set_driving_cell

# after the tree, the model carries the built clock's latency and the extracted wires
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Supply pin stripes are written as pieces of ATHI_SUPPLY_PIN_PIECE um. The top's grid analysis draws a block's
  # current from the middle of each pin shape, so whole stripes put all of it on one line down the partition's
  # centre; in pieces it is drawn along the stripes, as the partition's cells draw it. The union is unchanged.
  if {[info exists ::env(ATHI_SUPPLY_PIN_PIECE)]} {
    set piece $::env(ATHI_SUPPLY_PIN_PIECE)
    set in [open $lef]
    set lines [split [read $in] \n]
    close $in
    set pin ""
    set out {}
    foreach line $lines {
      if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*END (\S+)} $line -> ended] && $ended eq $pin} {
        set pin ""
      }
      if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
          && $x1 - $x0 > $y1 - $y0} {
        for {set x $x0} {$x < $x1 - 1e-6} {set x [expr {$x + $piece}]} {
          lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $y0 [expr {min($x + $piece, $x1)}] $y1]
        }
      } else {
        lappend out $line
      }
    }
    set file [open $lef w]
    puts -nonewline $file [join $out \n]
    close $file
  }
}
