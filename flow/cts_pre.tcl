# clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# Clock gates sized by the registers behind them (ATHI_CLOCK_GATE_SIZES: {count master} ..., the largest count that
# a gate reaches picks its master). The flow keeps ICG cells from the resizer, so every gate would stay at x1: at the
# top an ICGx1 drove the wire to its gated tree's root at 224 ps of slew, 88 ps for the gate and 83 ps for the
# buffer after it (athi_ll route 5). Every size has the same clock input capacitance.
if {[info exists ::env(ATHI_CLOCK_GATE_SIZES)]} {
  set block [ord::get_db_block]
  set sizes [lsort -integer -index 0 $::env(ATHI_CLOCK_GATE_SIZES)]
  set resized [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm GCLK]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set count 0
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr count }
    }
    set pick ""
    foreach {entry} $sizes {
      lassign $entry threshold master_name
      if {$count >= $threshold} { set pick $master_name }
    }
    if {$pick eq "" || $pick eq [[$inst getMaster] getName]} continue
    set master [[ord::get_db] findMaster $pick]
    if {$master eq "NULL"} {
      error "cts: no clock gate cell $pick"
    }
    $inst swapMaster $master
    dict incr resized $pick
  }
  puts "cts: clock gates resized: [expr {[dict size $resized] ? $resized : 0}]"
}

# Clock gates whose registers spread over more than the first figure of ATHI_CLOCK_GATE_SPLIT (um, width plus
# height) are cloned, one gate for each square of the second figure that holds their registers, each clone on
# the same clock, enable and scan enable. The crossbar output registers of u_xbar_data.g_output[3] and [7] stand
# over 280 um of the band, and the tree under their one gate set the latest register (815 ps on placement wires,
# athi_ll clock tree 3).
if {[info exists ::env(ATHI_CLOCK_GATE_SPLIT)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(ATHI_CLOCK_GATE_SPLIT) spread_limit square
  set spread_limit [expr {$spread_limit * $dbu}]
  set square [expr {$square * $dbu}]
  set clones 0
  set split 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm GCLK]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    if {[tcl::mathfunc::max {*}$xs] - $x0 + [tcl::mathfunc::max {*}$ys] - $y0 <= $spread_limit} continue
    set groups [dict create]
    foreach sink $sinks {
      lassign $sink iterm x y
      dict lappend groups [list [expr {int(($x - $x0) / $square)}] [expr {int(($y - $y0) / $square)}]] $sink
    }
    # the gate keeps the largest group and moves to its centre, and each other group gets a clone at its own
    set sizes [lsort -integer -decreasing -index 0 [lmap key [dict keys $groups] {
      list [llength [dict get $groups $key]] $key}]]
    foreach entry [lrange $sizes 1 end] {
      set key [lindex $entry 1]
      set members [dict get $groups $key]
      set clone [odb::dbInst_create $block [$inst getMaster] clkgate_clone_$clones]
      set clone_net [odb::dbNet_create $block clkgate_clone_net_$clones]
      $clone_net setSigType [$net getSigType]
      foreach pin {CLK ENA SE} {
        set source [[$inst findITerm $pin] getNet]
        if {$source ne "NULL"} { [$clone findITerm $pin] connect $source }
      }
      [$clone findITerm GCLK] connect $clone_net
      set cx 0
      set cy 0
      foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $clone_net
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      $clone setLocation [expr {round($cx / [llength $members])}] [expr {round($cy / [llength $members])}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    set members [dict get $groups [lindex $sizes 0 1]]
    set cx 0
    set cy 0
    foreach member $members {
      set cx [expr {$cx + [lindex $member 1]}]
      set cy [expr {$cy + [lindex $member 2]}]
    }
    $inst setLocation [expr {round($cx / [llength $members])}] [expr {round($cy / [llength $members])}]
    incr split
  }
  puts "cts: $split clock gates split into $clones more"
  detailed_placement
}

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

# At the top the trunk's channel run goes in now, and the tree builder starts from its end in the middle of the
# band (flow/athi_ll/clock_trunk.tcl). The H to the partitions' pins follows after the tree.
if {[llength $::athi_trunk_pins]} {
  source $::env(FLOW_DIR)/athi_ll/clock_trunk.tcl
  set ::athi_band_net [::trunk_channel]
  set first [[ord::get_db_block] findInst clktrunk_0]
  set moved 0
  foreach iterm [$::trunk_root_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $first} continue
    $iterm disconnect
    $iterm connect $::athi_band_net
    incr moved
  }
  puts "cts: $moved loads of [$::trunk_root_net getName] moved to [$::athi_band_net getName] in the band's middle"
  detailed_placement
}
