# The allocator (27,699 cells, nearly half of the top's logic) and the crossbar compete for the middle of the
# band, and global placement left the allocator in the free east end. A partial blockage over the east end's
# middle rows, for global placement only, holds it nearer the middle. The strips along the partition edges stay
# open for the eastern ports' pin logic. flow/athi_ll/place_hook.tcl removes the blockage again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(ATHI_EAST_BLOCKAGE) west margin density

set bottom [expr {[[[$block findInst u_port4] getBBox] yMax] + round($margin * $dbu)}]
set top [expr {[[[$block findInst u_port0] getBBox] yMin] - round($margin * $dbu)}]
set blockage [odb::dbBlockage_create $block [expr {round($west * $dbu)}] $bottom [[$block getCoreArea] xMax] $top]
$blockage setMaxDensity $density
puts [format "east blockage from x %.1f, y %.2f to %.2f, %s%% open" $west [expr {$bottom / double($dbu)}] \
  [expr {$top / double($dbu)}] $density]
