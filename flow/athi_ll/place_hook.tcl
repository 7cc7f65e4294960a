source $::env(FLOW_DIR)/scan_stitch.tcl

# Stitching gives the scan ports their first loads after the flow has buffered the ports, so each scan port that
# meets a flop directly gets a buffer of its own at the pin. Placement legalizes them with the rest.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set inserted 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_* $port]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
  }
  if {$buffered} continue

  set stem port_buffer_[regsub -all {[^A-Za-z0-9]} $port _]
  set inst [odb::dbInst_create $block $buffer $stem]
  set new [odb::dbNet_create $block ${stem}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new
  } else {
    $bterm disconnect
    $bterm connect $new
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr inserted
}
puts "scan port buffers: $inserted"

# the east blockage of flow/athi_ll/xbar_region.tcl holds for global placement only
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "partial blockages removed: $removed"
