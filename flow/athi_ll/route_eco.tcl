# Routed-database ECO of the top: the repairs that only the extracted wires show, routed again incrementally.
# Run with the flow's 'run' target after detailed routing. It keeps 5_2_route.odb as 5_2_route_pre_eco.odb, reads
# that, and writes 5_2_route.odb again, from which the flow's fill, final routing report and finish run as before.
# Unlike the partition's ECO (flow/route_eco.tcl), which removes every wire and routes the block again, it keeps
# the wires of every net that it does not touch: the top's detailed routing takes hours.
#
# Repairs, on parasitics extracted from the routed wires and read for each corner:
# - hold: an endpoint under ATHI_ECO_HOLD_MARGIN (ps) at any corner gets a buffer of its own in front of the pin,
#   placed at the pin, if its setup slack is at least ATHI_ECO_HOLD_SETUP_FLOOR (ps);
# - setup: with ATHI_ECO_SETUP = 1, the resizer resizes cells on failing paths (no buffering, no pin swaps), since
#   a resized cell keeps its nets and the extracted wires still stand for them.
# New and resized cells are legalized with every other cell locked. The nets on their pins lose their wires, and
# global routing (incremental, with the top's layer settings, flow/athi_ll/fastroute.tcl) and detailed routing
# route only those again.
source $::env(SCRIPTS_DIR)/load.tcl
set pre $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
if {![file exists $pre]} {
  file copy $::env(RESULTS_DIR)/5_2_route.odb $pre
}
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set hold_margin [env_or ATHI_ECO_HOLD_MARGIN 3]
set hold_setup_floor [env_or ATHI_ECO_HOLD_SETUP_FLOOR 30]
set hold_cell [env_or ATHI_ECO_HOLD_BUFFER BUFx2_ASAP7_75t_L]
set hold_limit [env_or ATHI_ECO_HOLD_LIMIT 400]
set repair_setup [env_or ATHI_ECO_SETUP 0]
set repair_hold [env_or ATHI_ECO_HOLD 1]

# every instance before the ECO: master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
report_tns -digits 1

# router state for the incremental routing, taken before any edit
global_route -start_incremental

proc eco_name {stem} {
  set block [ord::get_db_block]
  set n 0
  while {[$block findNet ${stem}_$n] ne "NULL" || [$block findInst ${stem}_$n] ne "NULL" ||
         [$block findNet eco_net_${stem}_$n] ne "NULL"} {
    incr n
  }
  return ${stem}_$n
}

# setup: the combinational cells of each failing path go from LVT to SLVT. ASAP7's flavours share one footprint
# and pin layout, so a swap keeps the wires, and the extracted parasitics still hold. (The resizer cannot run
# here: once incremental routing has started, it rebuilds parasitics from global routes that a detail-routed
# database does not hold, RSZ-0074.) Registers keep their flavour; a path's points hold no clock cell.
set swapped 0
if {$repair_setup} {
  for {set round 1} {$round <= [env_or ATHI_ECO_VT_ROUNDS 4]} {incr round} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set lib_cell [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_L $lib_cell] || [[[ord::get_db] findMaster $lib_cell] isSequential]} continue
        dict set cells [get_full_name $cell] $lib_cell
      }
    }
    if {![dict size $cells]} break
    dict for {name lib_cell} $cells {
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster [string range $lib_cell 0 end-1]SL]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      dict set before $name [list [$master getName] [$inst getLocation] [$inst getOrient]]
      incr swapped
    }
    puts "ECO: Vt round $round: [dict size $cells] cells to SLVT"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
  }
}
puts "cells swapped to SLVT: $swapped"

# hold: a buffer in front of each endpoint under the margin
set hold_pins {}
foreach path [expr {$repair_hold ? [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $hold_margin] : {}}] {
  set name [get_full_name [get_property $path endpoint]]
  if {[lsearch -exact $hold_pins $name] < 0} { lappend hold_pins $name }
}
puts "ECO: [llength $hold_pins] hold endpoints under $hold_margin ps"
if {[llength $hold_pins] > $hold_limit} {
  error "ECO: [llength $hold_pins] hold endpoints under $hold_margin ps, over the limit of $hold_limit"
}
set master [[ord::get_db] findMaster $hold_cell]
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
  set inst [odb::dbInst_create $block $master $tag]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  puts "ECO: hold at $name ($hold_slack ps, setup $setup_slack ps): $hold_cell in front"
  incr held
}
puts "hold buffers inserted: $held"

# new and resized cells are legalized around every other cell, which stays where it is
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  lappend changed $inst
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl

# the nets on the changed cells' pins, and those of any cell the legalizer moved, lose their wires
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $changed] cells new or resized, $moved new, resized or moved, [dict size $touched] nets rerouted"

if {[dict size $touched]} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
} else {
  puts "ECO: nothing to repair, the routing stands"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
file delete $spef
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
