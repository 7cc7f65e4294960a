proc eco_name {stem} {
  set block [ord::get_db_block]
  set n 0
  while {[$block findNet ${stem}_$n] ne "NULL" || [$block findInst ${stem}_$n] ne "NULL" ||
         [$block findNet eco_net_${stem}_$n] ne "NULL"} {
    incr n
  }
  return ${stem}_$n
}

# electrical: the driver of each net with a pin over its slew limit, or of an output over its capacitance limit,
# takes a stronger cell of its own family (same function and pins, same flavour) where the library has one, over up
# to ATHI_ECO_SLEW_ROUNDS rounds, each judged on the extracted wires, which a resized driver keeps. A driver that has
# no stronger size (a partition's output pin, a top input port, or a cell at its family's largest) gets a buffer
# (ATHI_ECO_SLEW_BUFFER) at its pin that takes over all its loads.
proc eco_limit_pins {kind {stem 5_2_route_eco}} {
  set file [file join $::env(REPORTS_DIR) ${stem}_$kind.rpt]
  report_check_types -$kind -violators > $file
  set pins {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[string match *VIOLATED* $line]} { lappend pins [lindex $line 0] }
  }
  close $in
  return [lsort -unique $pins]
}
proc eco_driver {name} {
  # the net's driving pin: an instance's output or a top input port
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { return "" }
    return [list port $name]
  }
  if {[get_property $pin direction] eq "output"} { return [list pin $name] }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [list pin [get_full_name $driver]]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
    return [list port [get_full_name $port]]
  }
  return ""
}
proc eco_strength {name} {
  if {![regexp {x(\d*)(p\d+)?f?_ASAP7_75t_(R|L|SL)$} $name -> whole part]} { return 0 }
  set value [expr {$whole eq "" ? 0 : $whole}]
  if {$part ne ""} { set value [expr {$value + [string range $part 1 end] / pow(10, [string length $part] - 1)}] }
  return $value
}
proc eco_family {master} {
  # the stronger sizes of a master's family, weakest first: same stem and flavour, same pins, not barred in the flow
  set name [$master getName]
  if {![regexp {^(.*)x(\d*)(p\d+)?f?_ASAP7_75t_(R|L|SL)$} $name -> stem - - flavour]} { return {} }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set own [eco_strength $name]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp {^(.*)x(\d*)(p\d+)?f?_ASAP7_75t_(R|L|SL)$} $other_name -> other_stem - - other_flavour]} continue
      if {$other_stem ne $stem || $other_flavour ne $flavour} continue
      if {[string match *x1p* $other_name] || [string match *xp* $other_name]} continue
      if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
      set strength [eco_strength $other_name]
      if {$strength > $own} { lappend found [list $strength $other_name $other] }
    }
  }
  return [lmap entry [lsort -real -index 0 $found] { lindex $entry 2 }]
}
proc eco_buffer_driver {kind name cell} {
  # a buffer at the driving pin or port, which takes over every load of its net
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
  } else {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
  }
  set tag [eco_name eco_slew]
  set new [odb::dbNet_create $block eco_net_$tag]
  set inst [odb::dbInst_create $block $cell $tag]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    $load disconnect
    $load connect $new
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $new
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The nets upstream of a net, itself first, through the single input of each buffer, inverter or delay cell and the
# clock input of a clock gate, as far as a port or another kind of cell. The ECO lists name objects of one database,
# and a rebuilt database that differs can hold the same names on other nets, so each entry is checked against these.
proc eco_upstream_nets {net} {
  set nets [list $net]
  while {[llength $nets] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    set next ""
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getName] eq "CLK"} { set next [$iterm getNet] }
    }
    if {$next eq "" && [llength $inputs] == 1} { set next [[lindex $inputs 0] getNet] }
    if {$next eq ""} break
    set net $next
    lappend nets $net
  }
  return $nets
}
