# Mesh queue register files in one row along the middle of the band at its west end, beside the mesh pins. Each
# pair of a queue faces a pocket of its logic with its pin edges (all pins on the left edge in R0, so MY turns them
# east). The injection queue is next to the pins, the ejection queue east of it.
# The row leaves the band's east-west wiring room above and below it on every horizontal layer. Two columns of
# two files a queue left only 12.6 um of the band's 82.9 um free and overflowed there (athi_ll route 2, runs of
# athi_ll place 3).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom [expr {[[[$block findInst u_port4] getBBox] yMax] / double($dbu)}]
set band_top [expr {[[[$block findInst u_port0] getBBox] yMin] / double($dbu)}]

set master [[ord::get_db] findMaster fakeregfile_128x64]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# centred in the band on whole rows (2.16 um, M4 tracks too)
set grid 2.16
set bottom [expr {$grid * round((($band_bottom + $band_top) / 2 - $height / 2) / $grid)}]

# x of the eight files from the west on the partitions' 0.432 um grid: room for the pins' fan-out, then for each
# pair its two halves around a pocket, pairs a gap apart
set edge_room 12.96
set pocket 15.12
set gap 6.48
set columns [list $edge_room]
foreach space [list $pocket $gap $pocket $gap $pocket $gap $pocket] {
  lappend columns [expr {0.432 * round(([lindex $columns end] + $width + $space) / 0.432)}]
}

# column by queue, pair and half
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  if {![regexp {^u_(inject|eject)_queue\.g_pair\\?\[([01])\\?\]\.g_half\\?\[([01])\\?\]\.} $name -> queue pair half]} {
    error "register file $name belongs to no mesh queue"
  }
  set column [expr {($queue eq "inject" ? 0 : 4) + 2 * $pair + $half}]
  set orient [expr {$half == 0 ? "MY" : "R0"}]
  lappend places $name [lindex $columns $column] $bottom $orient
}
if {[llength $places] != 32} {
  error "[expr {[llength $places] / 4}] register files, eight expected"
}

foreach {name x y orient} $places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
