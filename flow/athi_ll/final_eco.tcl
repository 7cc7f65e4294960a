# Last step on the routed top, after route_eco.tcl and before fill: flavour swaps that keep every pin and wire
# (ATHI_FINAL_SWAPS, pairs of instance and master), and the partition's master brought to the LEF of the
# partition's present build. Nothing is routed again. It reads and writes 5_2_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# flavour swaps
foreach {name master_name} [expr {[info exists ::env(ATHI_FINAL_SWAPS)] ? $::env(ATHI_FINAL_SWAPS) : {}}] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "final ECO: no instance $name" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "final ECO: no master $master_name" }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "final ECO: $master_name has another footprint than [$old getName]"
  }
  # every swap is from LVT to SLVT, and any other master means another database than the list was written for
  if {[$old getName] ne [regsub {_SL$} $master_name _L]} {
    error "final ECO: $name is [$old getName], not the LVT twin of $master_name"
  }
  $inst swapMaster $master
  puts "final ECO: $name from [$old getName] to $master_name"
}

# The partition's view in the database is the one the top was placed with. A later build of the partition with
# the same pins and outline replaces it, so that the top's layout and LVS see the partition as it now is.
set lef $::env(PARTITION_DIR)/athi_port.lef
set old [$db findMaster athi_port]
set view [file join $::env(OBJECTS_DIR) athi_port_view.lef]
file copy -force $lef $view
read_lef -library $view
set new [[$db findLib athi_port_view] findMaster athi_port]
if {$new eq "NULL"} { error "final ECO: $lef holds no athi_port" }
if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
  error "final ECO: $lef has another outline than the placed partition"
}
foreach mterm [$old getMTerms] {
  set pin [$new findMTerm [$mterm getName]]
  if {$pin eq "NULL" || [[$pin getBBox] xMin] != [[$mterm getBBox] xMin] || [[$pin getBBox] yMin] != [[$mterm getBBox] yMin]} {
    error "final ECO: pin [$mterm getName] of $lef differs from the placed partition's"
  }
}
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $old} {
    $inst swapMaster $new
    incr swapped
  }
}
odb::dbMaster_destroy $old
puts "final ECO: $swapped partitions take the view of $lef"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
