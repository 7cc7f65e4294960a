# the partitions' clock pins onto the rest of the project's own trunk (flow/athi_ll/clock_trunk.tcl)
set ::athi_tree_loads {}
if {[llength $::athi_trunk_pins]} {
  foreach iterm [$::athi_band_net getITerms] {
    if {[$iterm isInputSignal]} { lappend ::athi_tree_loads $iterm }
  }
  ::trunk_h $::athi_band_net
}

# register file clock pins onto a buffer of their own beside them, fed from the input of the nearest leaf
# buffer of their clock's tree, so that they are clocked as that leaf's registers are. A register file hung on
# the leaf itself added up to 380 ps of wire at the top.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $::env(ATHI_MACRO_CLOCK_BUFFER)]
set macro_buffers {}
foreach entry $::athi_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  # at the top the builder's tree starts in the band's middle, and its buffers take that net's name
  if {[llength $::athi_trunk_pins] && $root_name eq [$::trunk_root_net getName]} {
    set root_name [$::athi_band_net getName]
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {![dict exists $macro_buffers $inst_name]} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach buffer [$block getInsts] {
      if {![string match "clkbuf_leaf_*_$root_name" [$buffer getName]]} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no leaf buffer of $root_name for $inst_name/$pin_name"
    }
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$index]
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set macro_buffers $inst_name $net
    puts "cts: $inst_name beside [$best getName] through [$buffer getName]"
  }
  $iterm connect [dict get $macro_buffers $inst_name]
}

# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
# read again before timing repair. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(ATHI_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Registers behind a clock gate can be left on one wire buffer spread along the band: athi_ll route 3 had seven
# flops over 120 um on one BUFx16f, at 109 ps of clock slew against sign-off's 60 at the typical corner. The
# registers over ATHI_CLOCK_SLEW_LIMIT (ps, slow corner, on the placement's wires) on one net move to a clock
# buffer of their own at their centroid, fed from that net.
if {[info exists ::env(ATHI_CLOCK_SLEW_LIMIT)]} {
  set slew_master [[ord::get_db] findMaster $::env(ATHI_MACRO_CLOCK_BUFFER)]
  set slow_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(ATHI_CLOCK_SLEW_LIMIT)} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    # a hardened block's clock pin leads to its own tree; the trunk drives the partitions' pins on purpose
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} continue
    dict lappend slow_nets [[$iterm getNet] getName] $iterm
  }
  set index 0
  dict for {name iterms} $slow_nets {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set buffer [odb::dbInst_create $block $slew_master clkbuf_slew_$index]
    set net [odb::dbNet_create $block clknet_slew_$index]
    $net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $iterms] clock pins of $name over $::env(ATHI_CLOCK_SLEW_LIMIT) ps to [$buffer getName]"
    incr index
  }
  estimate_parasitics -placement
}

# Root chain. The tree builder's registers are brought to the partitions' flops once, at the tree's root, by a
# chain of ATHI_ROOT_CHAIN_CELL between the band's middle and the builder's root: the median register then meets
# the latest partition pin plus the partition's own latency (ATHI_BALANCE_MACROS). A tree later than the partitions
# gets no chain, and the balancing step below delays the trunk's columns instead.
if {[llength $::athi_tree_loads] && [info exists ::env(ATHI_ROOT_CHAIN_CELL)]} {
  set chain_master [[ord::get_db] findMaster $::env(ATHI_ROOT_CHAIN_CELL)]
  if {$chain_master eq "NULL"} {
    error "cts: no root chain cell $::env(ATHI_ROOT_CHAIN_CELL)"
  }
  proc ::root_chain_gap {} {
    set partition_flops {}
    foreach entry $::env(ATHI_BALANCE_MACROS) {
      lassign $entry master_name pin_name latency
      foreach pin_entry $::athi_trunk_pins {
        lassign $pin_entry inst_name trunk_pin
        set arrival [get_property [get_pins $inst_name/$trunk_pin] arrival_max_rise]
        lappend partition_flops [expr {$arrival + $latency}]
      }
    }
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "BLOCK" && ![string match fakeregfile* $master_name]} continue
      if {[string match ICG* $master_name]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} { lappend arrivals $arrival }
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set target [tcl::mathfunc::max {*}$partition_flops]
    puts [format "cts: root chain: registers %.1f / %.1f / %.1f ps (min, median, max), partition flops %.1f ps" \
      [lindex $arrivals 0] $median [lindex $arrivals end] $target]
    return [expr {$target - $median}]
  }
  set block [ord::get_db_block]
  lassign [[[$::athi_band_net getFirstOutput] getInst] getLocation] chain_x chain_y
  set chain_in $::athi_band_net
  set chain_count 0
  set stage 25.0
  for {set round 0} {$round < 3} {incr round} {
    set gap [::root_chain_gap]
    set count [expr {int(round($gap / $stage))}]
    if {$count < 1} break
    set chain_net ""
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $chain_master clkroot_$chain_count]
      $buffer setLocation $chain_x $chain_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $chain_in
      set chain_net [odb::dbNet_create $block clkroot_net_$chain_count]
      $chain_net setSigType CLOCK
      [$buffer findITerm Y] connect $chain_net
      set chain_in $chain_net
      incr chain_count
    }
    foreach iterm $::athi_tree_loads {
      $iterm disconnect
      $iterm connect $chain_net
    }
    estimate_parasitics -placement
    # the stage delay as measured, for the next round
    set after [::root_chain_gap]
    if {$gap - $after > 1.0} {
      set stage [expr {($gap - $after) / $count}]
    }
  }
  puts "cts: root chain of $chain_count [$chain_master getName]"
}

source $::env(FLOW_DIR)/cts_balance.tcl
source $::env(FLOW_DIR)/scan_reorder.tcl

# the balanced latency moves the mean arrival, so the port budgets are read again
read_sdc $::env(ATHI_SDC)
estimate_parasitics -placement
if {[info exists ::env(ATHI_CTS_SKIP_REPAIR)] && $::env(ATHI_CTS_SKIP_REPAIR)} {
  puts "cts: timing repair left out (ATHI_CTS_SKIP_REPAIR)"
  detailed_placement
  return
}
repair_timing_helper
detailed_placement
