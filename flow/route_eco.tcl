# Routed-database ECO: the repairs that only the routed wires show, made on the routed netlist, which then goes
# back through global and detailed routing. Run with the flow's 'run' target after detailed routing; reads
# 5_2_route.odb, keeps 4_cts.odb as 4_cts_pre_eco.odb and writes the repaired placement, with every wire removed,
# as 4_cts.odb, from which the flow's global routing (with its repair at both corners) and detailed routing run
# again. This router does not take a routed database further: on one, its first pass routes every net again
# (tried on the first routed pass: the same time as a first pass from guides).
#
# Repairs, each from a sign-off finding on the first routed pass (runs/signoff_1.rst):
# - ports that meet logic with no buffer between (scan ports added by stitching): a buffer at each;
# - slew over the limit once routed, on nets of high fanout or weak drivers: their loads are split into groups
#   of at most ATHI_ECO_GROUP by position, each group behind a buffer of its own at its centre; a net that an
#   input port drives first gets a buffer at the port;
# - hold under a margin on the extracted wires (runs/signoff_2.rst): a buffer in front of the endpoint.
# The changes are made in the database directly. The resizer is not used here: with the extracted wires as the
# only parasitics it has no estimate for nets that it builds (it falls back to wire load models and sees no
# violation), and its buffer insertion stops in the detailed placer (SIGFPE in pointOffMacro) on a routed block.
source $::env(SCRIPTS_DIR)/load.tcl
if {![file exists $::env(RESULTS_DIR)/4_cts_pre_eco.odb]} {
  file copy $::env(RESULTS_DIR)/4_cts.odb $::env(RESULTS_DIR)/4_cts_pre_eco.odb
}
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set buffer_cell [env_or ATHI_ECO_BUFFER BUFx2_ASAP7_75t_L]
set group_size [env_or ATHI_ECO_GROUP 12]
set group_buffer [env_or ATHI_ECO_GROUP_BUFFER BUFx4f_ASAP7_75t_L]

# state of every instance before the ECO: master, place, orientation and nets
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}


# parasitics of the routed wires, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set core [$block getCoreArea]
# names not yet taken by a net or an instance, since an earlier ECO on the same block used the same stems
proc eco_name {stem} {
  set block [ord::get_db_block]
  set n 0
  while {[$block findNet ${stem}_$n] ne "NULL" || [$block findInst ${stem}_$n] ne "NULL" ||
         [$block findNet eco_net_${stem}_$n] ne "NULL"} {
    incr n
  }
  return ${stem}_$n
}
proc eco_buffer {master_name name in_net out_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# 1. port buffers on scan ports that meet logic directly
set inserted 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_* $port]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
  }
  if {$buffered} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tag [eco_name eco_port_[regsub -all {[^A-Za-z0-9]} $port _]]
  set new [odb::dbNet_create $block eco_net_$tag]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new
    }
    eco_buffer $buffer_cell $tag $net $new $x $y
  } else {
    $bterm disconnect
    $bterm connect $new
    eco_buffer $buffer_cell $tag $net $new $x $y
  }
  puts "port buffer at $port ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  incr inserted
}
puts "port buffers inserted: $inserted"

# 2. slew: loads of each violating net split into groups by position, each behind a buffer at its centre
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "ECO: slew at $name, not an instance pin, left"
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[lsearch -exact $slew_nets [get_full_name $net]] < 0} { lappend slew_nets [get_full_name $net] }
}
set split 0
foreach name $slew_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    puts "ECO: slew on $name, a clock net, left"
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq ""} {
    # an input port drives the net: a buffer at the port first, whose output net is then split
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port $bterm }
    }
    if {$port eq ""} {
      puts "ECO: slew on $name, with no driver, left"
      continue
    }
    set box [$port getBBox]
    set tag [eco_name eco_port_[regsub -all {[^A-Za-z0-9]} [$port getName] _]]
    set new [odb::dbNet_create $block eco_net_$tag]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new
    }
    set buffer [eco_buffer $buffer_cell $tag $net $new \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts "ECO: slew on $name, driven by port [$port getName]: a buffer at the port"
    set net $new
    set driver [$buffer findITerm Y]
  }
  set placed {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set count [expr {int(ceil([llength $placed] / double($group_size)))}]
  set per [expr {int(ceil([llength $placed] / double($count)))}]
  for {set g 0} {$g < $count} {incr g} {
    set group [lrange $placed [expr {$g * $per}] [expr {($g + 1) * $per - 1}]]
    if {$group eq {}} continue
    set sx 0
    set sy 0
    foreach entry $group {
      set sx [expr {$sx + [lindex $entry 0]}]
      set sy [expr {$sy + [lindex $entry 1]}]
    }
    set tag [eco_name eco_slew]
    set new [odb::dbNet_create $block eco_net_$tag]
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $new
    }
    eco_buffer $group_buffer $tag $net $new [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
  }
  puts "ECO: slew on $name ([[[$driver getInst] getMaster] getName], [llength $loads] loads): $count groups"
  incr split
}
puts "slew nets split: $split"

# 3. hold: an endpoint whose hold slack on the extracted wires is under ATHI_ECO_HOLD_MARGIN (ps) at any corner
#    gets a buffer of its own in front of the pin, placed at the pin, if its setup slack can pay for it. The flow's
#    repair at global routing holds a margin of its own on estimated wires; this one is on the extracted wires,
#    where sign-off found hold at -1.1 ps on the routed pass that the repair had met (runs/signoff_2.rst), and the
#    top's flat timing reads hold inside a block a few picoseconds worse than the block alone.
set hold_margin [env_or ATHI_ECO_HOLD_MARGIN 6]
set hold_setup_floor [env_or ATHI_ECO_HOLD_SETUP_FLOOR 40]
set hold_cell [env_or ATHI_ECO_HOLD_BUFFER BUFx2_ASAP7_75t_L]
set hold_limit [env_or ATHI_ECO_HOLD_LIMIT 200]
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[lsearch -exact $hold_pins $name] < 0} { lappend hold_pins $name }
}
set bins [dict create]
foreach name $hold_pins {
  set bin [expr {int(floor([get_property [get_pins $name] slack_min]))}]
  dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] { puts "ECO: hold endpoints at $bin to [expr {$bin + 1}] ps: [dict get $bins $bin]" }
if {[llength $hold_pins] > $hold_limit} {
  error "ECO: [llength $hold_pins] hold endpoints under $hold_margin ps, over the limit of $hold_limit"
}
set held 0
foreach name $hold_pins {
  set pin [get_pins $name]
  set hold_slack [get_property $pin slack_min]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $hold_setup_floor} {
    puts "ECO: hold at $name ($hold_slack ps), setup slack $setup_slack ps under $hold_setup_floor, left"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts "ECO: hold at $name ($hold_slack ps), not an instance pin, left"
    continue
  }
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set tag [eco_name eco_hold]
  set new [odb::dbNet_create $block eco_net_$tag]
  $iterm disconnect
  $iterm connect $new
  eco_buffer $hold_cell $tag $net $new [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  puts "ECO: hold at $name ($hold_slack ps, setup $setup_slack ps): $hold_cell in front"
  incr held
}
puts "hold buffers inserted: $held"

source $::env(FLOW_DIR)/supplies.tcl
detailed_placement
check_placement -verbose

# report of what changed, then every signal wire removed for the flow's routing
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} continue
  incr changed
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $changed instances new or changed, $destroyed wires removed"
file delete $spef
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
