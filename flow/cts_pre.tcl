# clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# A strong buffer at a clock port (ATHI_CLOCK_PORT_BUFFER: {port master} ...), from which the tree is then built.
# The port's driving cell had the whole root net to drive: core_clk's first buffers switched 158 ps after the
# edge at the pin and the port's slew was 180 ps (experiment on the top's placement with the trunk below).
if {[info exists ::env(ATHI_CLOCK_PORT_BUFFER)]} {
  set block [ord::get_db_block]
  foreach {port_name master_name} $::env(ATHI_CLOCK_PORT_BUFFER) {
    set bterm [$block findBTerm $port_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$bterm eq "NULL" || $master eq "NULL"} {
      error "cts: no port $port_name or no cell $master_name for the clock port buffer"
    }
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_port_$port_name]
    set net [odb::dbNet_create $block clknet_port_$port_name]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    # just inside the die from the pin, on a row
    set box [$bterm getBBox]
    set die [$block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inset [expr {2 * [$master getHeight]}]
    set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: $port_name drives [$buffer getName] ($master_name), which drives its tree"
  }
  detailed_placement
}

# The tree builder gives register files a macro tree of their own, clocked well ahead of the flops that talk to
# them. Their clock pins are taken off the clock here and joined to the register tree's leaves after it is built.
set ::athi_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {"$master:$pin" ni $::env(ATHI_MACRO_CLOCK_PINS)} {
      continue
    }
    lappend ::athi_macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::athi_macro_clock_pins] macro clock pins held off the tree"

# Partition clock pins that the project's own trunk drives (ATHI_TRUNK_PINS, flow/athi_ll/clock_trunk.tcl) are
# kept off the tree builder too.
set ::athi_trunk_pins {}
if {[info exists ::env(ATHI_TRUNK_PINS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {"$master:$pin" ni $::env(ATHI_TRUNK_PINS)} {
        continue
      }
      lappend ::athi_trunk_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "cts: [llength $::athi_trunk_pins] partition clock pins held off the tree for the trunk"
}
