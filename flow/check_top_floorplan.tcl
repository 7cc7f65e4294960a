# Holds a floorplanned or placed athi_ll (CHECK_DB) and the flow's settings (CHECK_CONFIG) to the floorplan targets.
# It exits 1 on any miss.
set db_file $::env(CHECK_DB)
set config_file $::env(CHECK_CONFIG)
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}

proc pass {message} {
  puts "ok:   $message"
}

# flow settings as the configuration exports them
set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 0.27
set grid 0.432
set channel_limit 12.0
set strip_target 4.05
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc whole {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}

# outline and rows
if {![whole [um [$core dy]] $row_height] || ![whole [um [expr {[$core yMin] - [$die yMin]}]] $row_height]} {
  miss "core rows are not whole rows from the die edge"
} else {
  pass [format "die %.3f x %.3f um, %d rows" $die_width $die_height [expr {round([um [$core dy]] / $row_height)}]]
}

# partitions: two rows of four, north row mirrored, all on the grid and on the row grid
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "athi_port"} {
    dict set partitions [$inst getName] $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}
set expected {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
if {[lsort -dictionary [dict keys $partitions]] ne $expected} {
  miss "partitions [lsort [dict keys $partitions]], expected $expected"
}
set inside_die {}
foreach inst [concat [dict values $partitions] $macros] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    miss "$name leaves the die"
  }
}

# no two macros overlap
set all [concat [dict values $partitions] $macros]
for {set i 0} {$i < [llength $all]} {incr i} {
  set a [[lindex $all $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $all]} {incr j} {
    set b [[lindex $all $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "[[lindex $all $i] getName] overlaps [[lindex $all $j] getName]"
    }
  }
}

set rows {north {u_port0 u_port1 u_port2 u_port3} south {u_port4 u_port5 u_port6 u_port7}}
dict for {side names} $rows {
  set previous ""
  foreach name $names {
    if {![dict exists $partitions $name]} continue
    set inst [dict get $partitions $name]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set want [expr {$side eq "north" ? "MX" : "R0"}]
    if {$orient ne $want} {
      miss "$name is $orient, the $side row needs $want"
    }
    set x [um [expr {[$box xMin] - [$die xMin]}]]
    set y [um [expr {[$box yMin] - [$core yMin]}]]
    if {![whole $x $grid]} {
      miss [format "%s at x %.3f um, off the %.3f um grid" $name $x $grid]
    }
    if {![whole $y $row_height]} {
      miss [format "%s at y %.3f um, off the row grid" $name [um [$box yMin]]]
    }

    # PHY edge on the die edge behind a strip of top rows
    set strip [expr {$side eq "north" ? [um [expr {[$die yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$die yMin]}]]}]
    if {abs($strip - $strip_target) > 0.3} {
      miss [format "%s stands %.2f um from the %s die edge, the strip is %.2f um" $name $strip $side $strip_target]
    }

    # channel to the partition west of it
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[[dict get $partitions $previous] getBBox] xMax]}]]
      if {$channel <= 0} {
        miss "$name is not east of $previous"
      } elseif {$channel > $channel_limit} {
        miss [format "channel %s to %s is %.3f um, more than %.0f" $previous $name $channel $channel_limit]
      } else {
        pass [format "channel %s to %s %.3f um" $previous $name $channel]
      }
    }
    set previous $name
  }
}
set band_bottom [um [[[dict get $partitions u_port4] getBBox] yMax]]
set band_top [um [[[dict get $partitions u_port0] getBBox] yMin]]
pass [format "partitions %s, band %.2f um deep" [lmap name $expected {[dict get $partitions $name] getOrient}] [expr {$band_top - $band_bottom}]]

# register files: eight in the band's western third, upright, pins towards a pocket of at least 10 um
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
if {[llength $macros] != 8} {
  miss "[llength $macros] register files, eight expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[um [$box yMin]] < $band_bottom || [um [$box yMax]] > $band_top} {
    miss "$name is outside the band"
  }
  if {[um [$box xMax]] > $die_width / 3} {
    miss "$name is not in the band's western third"
  }
  if {$orient ni {R0 MY}} {
    miss "$name is $orient; its M4 pins need an upright edge (R0 or MY)"
    continue
  }
  set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set toward [expr {$orient eq "R0" ? -1 : 1}]
  set room [expr {$toward < 0 ? $pin_x - [$die xMin] : [$die xMax] - $pin_x}]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    if {$toward < 0 && [$obox xMax] <= $pin_x} {
      set room [expr {min($room, $pin_x - [$obox xMax])}]
    }
    if {$toward > 0 && [$obox xMin] >= $pin_x} {
      set room [expr {min($room, [$obox xMin] - $pin_x)}]
    }
  }
  if {[um $room] < 10.0} {
    miss [format "%s faces %.1f um of room at its pins, 10 um needed" $name [um $room]]
  } else {
    pass [format "%s %s, pins face %.1f um" $name $orient [um $room]]
  }
}

# pins: each port's PHY pins on its die edge in line with the partition's, mesh and register pins on the west edge
# of the band, core_clk on the north edge between u_port1 and u_port2
set partition_pins {}
dict for {name inst} $partitions {
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$box dx] == 0 && [$box dy] == 0} continue
    dict set partition_pins $name [[$iterm getMTerm] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set phy 0
set astray {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    miss "pin $name has [llength $bpins] shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 0.5} {
    set side west
  } elseif {$x > $die_width - 0.5} {
    set side east
  } elseif {$y < 0.5} {
    set side south
  } elseif {$y > $die_height - 0.5} {
    set side north
  } else {
    miss "pin $name is not on the die edge"
    continue
  }
  if {[$layer getRoutingLevel] > 7} {
    miss "pin $name on [$layer getName], above M7"
  }
  if {[regexp {^p([0-7])_((rx|tx)_.*)$} $name -> port inner]} {
    incr phy
    set want [expr {$port < 4 ? "north" : "south"}]
    if {$side ne $want} {
      dict lappend astray $port "$name on the $side edge"
    } elseif {[dict exists $partition_pins u_port$port $inner]} {
      set offset [expr {$x - [dict get $partition_pins u_port$port $inner]}]
      if {abs($offset) > 0.5} {
        dict lappend astray $port [format "%s %.2f um off" $name $offset]
      }
    }
  } elseif {[regexp {^(mesh_|reg_)} $name]} {
    if {$side ne "west" || $y < $band_bottom || $y > $band_top} {
      miss "$name is not on the west edge of the band"
    }
  } elseif {$name eq "core_clk"} {
    set left [um [[[dict get $partitions u_port1] getBBox] xMax]]
    set right [um [[[dict get $partitions u_port2] getBBox] xMin]]
    if {$side ne "north" || $x < $left || $x > $right} {
      miss [format "core_clk at (%.2f, %.2f), not on the north edge between u_port1 and u_port2" $x $y]
    } else {
      pass [format "core_clk on the north edge at x %.3f, channel %.3f to %.3f" $x $left $right]
    }
  }
}
dict for {port pins} $astray {
  miss "[llength $pins] PHY pins of port $port are not in line with u_port$port on its edge: [lrange $pins 0 2]"
}
pass "$phy PHY pins, [llength [concat {*}[dict values $astray]]] astray"

# routing layers: signals to M7, supply straps to M9, partition supply pins on M6
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  miss "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}
set master [[ord::get_db] findMaster athi_port]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        miss "partition supply pin [$mterm getName] on [[$box getTechLayer] getName], not M6"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      miss "$net_name has no straps on $layer"
    }
  }
  pass "$net_name straps on [lsort [dict keys $layers]]"
}

# every partition and register file on both supplies
set loose 0
foreach inst $all {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      miss "[$inst getName] supply pin [[$iterm getMTerm] getName] is not connected"
      incr loose
    }
  }
}

# once placed, the crossbar and the allocator sit in the middle of the band
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![regexp {^u_xbar_(alloc|data)\.} [$inst getName]] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  lappend xs [um $x]
  lappend ys [um $y]
}
if {[llength $xs]} {
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {abs($mean_x - $die_width / 2) > $die_width / 10 || $mean_y < $band_bottom || $mean_y > $band_top} {
    miss [format "crossbar and allocator centred at (%.1f, %.1f), not in the middle of the band" $mean_x $mean_y]
  } else {
    pass [format "crossbar and allocator centred at (%.1f, %.1f) over %d named cells" $mean_x $mean_y [llength $xs]]
  }
}

puts [expr {$misses ? "top floorplan check: FAIL ($misses misses)" : "top floorplan check: PASS"}]
exit [expr {$misses > 0}]
