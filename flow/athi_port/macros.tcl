# Transit register files stand between the receive path and the inner edge, retry register files between the
# transmit path and the inner edge. Each pair faces one pocket of logic with its pin edges (all pins on the left
# edge in R0, so MY turns them east).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set ::site 0.054
set row 0.27

set transit {}
set retry {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  switch -glob [$inst getName] {
    *transit* { lappend transit [$inst getName] }
    *retry* { lappend retry [$inst getName] }
    default { error "register file [$inst getName] belongs to no buffer" }
  }
}
set transit [lsort -dictionary $transit]
set retry [lsort -dictionary $retry]
if {[llength $transit] != 2 || [llength $retry] != 2} {
  error "expected two transit and two retry register files, found $transit and $retry"
}

set master [[ord::get_db] findMaster fakeregfile_128x64]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# As near the inner edge as the row grid allows with every signal pin centred on an M4 track. The pins are
# 24 nm squares on M4; off the track grid they have no planar access, only a via up to M5, and the global
# router's guides at those pins are on M4 alone, so detailed routing found no path into some of them (DRT-0255,
# with the router's pin access reporting no valid planar access point on any register file pin).
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
if {$track_step <= 0} { error "no M4 track pattern found" }
set pin_box [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {(([$box yMin] + [$box yMax]) / 2 - $pin_centre) % $track_step != 0} {
        error "register file pin [$mterm getName] is not on the pitch of rdata_out\[0\]"
      }
    }
  }
}
set rows [expr {int(floor(($core_top - $height - $core_bottom) / $row))}]
set y_dbu {}
for {set n $rows} {$n >= $rows - 16} {incr n -1} {
  set candidate [expr {round(($core_bottom + $n * $row) * $dbu)}]
  if {($candidate + $pin_centre - $track_origin) % $track_step == 0} {
    set y_dbu $candidate
    break
  }
}
if {$y_dbu eq ""} { error "no row within 16 of the inner edge puts the register file pins on M4 tracks" }
set y [expr {$y_dbu / double($dbu)}]
puts "register files at y = $y um, [expr {$rows - $n}] rows in from the inner edge, pins on M4 tracks"

# pocket width between the pin edges of a pair
set pocket 27.0
proc on_site {x} {
  return [expr {$::core_left + round(($x - $::core_left) / $::site) * $::site}]
}
# The west transit register file stands 4.32 um in from the core edge. Flush with it, and 2.16 um in, detailed
# routing found no way out of some of its pins towards the east (DRT-0255, the same router boxes both times).
set places [list \
  [lindex $transit 0] [on_site [expr {$::core_left + 4.32}]] MY \
  [lindex $transit 1] [on_site [expr {$::core_left + $width + $pocket}]] R0 \
  [lindex $retry 1] [on_site [expr {$core_right - 2 * $width - $pocket}]] MY \
  [lindex $retry 0] [on_site [expr {$core_right - $width}]] R0]
foreach {name x orient} $places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Beside each pin edge, a hard strip keeps cells off the pins' escape tracks, and a soft strip beyond it keeps
# global placement away, so that the hold buffers of the register file inputs find room there. With the hold
# buffers packed against the pins, detailed routing found no path out of some pins (DRT-0255).
# The hard strip starts 0.432 um from the row ends, clear of the end caps that the tap cell step puts there.
set escape 1.08
set strip 3.0
set cap 0.432
set halo $::env(MACRO_ROWS_HALO_X)
foreach {name x orient} $places {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {$orient eq "R0"} {
    set near [expr {[$box xMin] / double($dbu) - $halo - $cap - $escape}]
    set far [expr {$near - $strip}]
  } else {
    set near [expr {[$box xMax] / double($dbu) + $halo + $cap}]
    set far [expr {$near + $escape}]
  }
  odb::dbBlockage_create $block [expr {round($near * $dbu)}] [$box yMin] \
    [expr {round(($near + $escape) * $dbu)}] [$box yMax]
  set blockage [odb::dbBlockage_create $block [expr {round($far * $dbu)}] [$box yMin] \
    [expr {round(($far + $strip) * $dbu)}] [$box yMax]]
  $blockage setSoft
}
