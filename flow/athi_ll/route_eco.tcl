# Routed-database ECO of the top: the repairs that only the extracted wires show.
# Run with the flow's 'run' target after detailed routing. It keeps 5_2_route.odb as 5_2_route_pre_eco.odb, reads
# that, and writes 5_2_route.odb again, from which the flow's fill, final routing report and finish run as before.
# Unlike the partition's ECO (flow/route_eco.tcl), which removes every wire and routes the block again, it keeps
# the wires of every net that it does not touch: the top's detailed routing takes hours.
#
# Repairs, on parasitics extracted from the routed wires and read for each corner, in this order:
# - clock slew (ATHI_ECO_CLOCK_SLEW, ps at the slow corner): the register clock pins over it on one leaf net move to
#   a clock buffer (ATHI_ECO_CLOCK_BUFFER) at their centroid;
# - electrical (ATHI_ECO_SLEW = 1): drivers of nets over a slew or capacitance limit take a stronger size of their
#   family, or a buffer at the pin where there is none; with ATHI_ECO_SLEW_MODE = vt only an LVT driver's flavour
#   changes, to SLVT, which keeps its wires;
# - setup (ATHI_ECO_SETUP = 1): the combinational cells of failing paths go from LVT to SLVT, which keeps the wires,
#   and with ATHI_ECO_SETUP_REGISTERS = 1 the launching registers of the paths that still fail;
# - hold (ATHI_ECO_HOLD = 1): an endpoint under ATHI_ECO_HOLD_MARGIN (ps) at either corner gets a buffer of its own
#   in front of the pin, placed at the pin, if its setup slack is at least ATHI_ECO_HOLD_SETUP_FLOOR (ps); the pins
#   named in ATHI_ECO_DELAY_PINS get a delay cell whatever their slack here.
# New and resized cells are legalized with every other cell locked. The nets on their pins lose their wires, and
# global routing (incremental, with the top's layer settings, flow/athi_ll/fastroute.tcl) and detailed routing
# route those again, only with ATHI_ECO_REROUTE = 1; otherwise the script stops there. Nets added here have no
# extracted wires, so the later steps see them without wire load. (The incremental detailed routing failed on this
# OpenROAD: see the top's configuration.)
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
# The extraction runs in a session of its own: it reorders the wires of the database that it reads, which drops the
# router's patches (RECT) from them, and a GDS written from such a database missed 8 wires and vias that the
# database held (sign-off's lvs, runs/athi_ll_route_3.rst).
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set extract $::env(OBJECTS_DIR)/5_2_route_eco_extract.tcl
set out [open $extract w]
puts $out [list read_db $pre]
puts $out "define_process_corner -ext_model_index 0 X"
puts $out [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $out [list write_spef $spef]
close $out
exec [info nameofexecutable] -no_init -no_splash -exit $extract >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "ECO: the extraction wrote no $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# router state for the incremental routing, taken before any edit, when the ECO may reroute
if {[env_or ATHI_ECO_REROUTE 0]} {
  global_route -start_incremental
}

source $::env(FLOW_DIR)/athi_ll/repair_procs.tcl

# functional change of the register port (flow/athi_ll/eco_request_clear.tcl)
set clear_nets {}
if {[env_or ATHI_ECO_REQUEST_CLEAR 0]} {
  source $::env(FLOW_DIR)/athi_ll/eco_request_clear.tcl
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# clock slew: a leaf net whose register clock pins are over the limit hands those pins to a new clock buffer at their
# centroid, so that the long wire to them is driven through one input pin
set clock_buffers 0
set clock_limit [env_or ATHI_ECO_CLOCK_SLEW {}]
if {$clock_limit ne ""} {
  set clock_cell [[ord::get_db] findMaster [env_or ATHI_ECO_CLOCK_BUFFER BUFx12_ASAP7_75t_L]]
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  dict for {name iterms} $leaves {
    set net [$block findNet $name]
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set tag [eco_name eco_clock]
    set new [odb::dbNet_create $block eco_net_$tag]
    $new setSigType CLOCK
    set inst [odb::dbInst_create $block $clock_cell $tag]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new
    $inst setLocation [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
    $inst setPlacementStatus PLACED
    puts "ECO: clock slew: [llength $iterms] clock pins of $name over $clock_limit ps to [$clock_cell getName] $tag"
    incr clock_buffers
  }
}
puts "clock buffers for slew: $clock_buffers"

# early clocks: each register named in ATHI_ECO_CLOCK_MOVES (pairs of register and clock net) takes its clock from
# a new buffer on the named net, upstream of the balance delays on its own branch
set clock_moves 0
set move_cell [[ord::get_db] findMaster [env_or ATHI_ECO_CLOCK_MOVE_CELL BUFx4_ASAP7_75t_L]]
foreach {register source} [env_or ATHI_ECO_CLOCK_MOVES {}] {
  set inst [sta::sta_to_db_inst [get_cells -quiet [string map {[ \\[ ] \\]} $register]]]
  set net [sta::sta_to_db_net [get_nets -quiet $source]]
  if {$inst eq "NULL" || $inst eq ""} { error "ECO: ATHI_ECO_CLOCK_MOVES names $register, which is no instance" }
  if {$net eq "NULL" || $net eq ""} { error "ECO: ATHI_ECO_CLOCK_MOVES names $source, which is no net" }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { error "ECO: $register has no CLK pin" }
  if {[lsearch -exact [eco_upstream_nets [$clock_pin getNet]] $net] < 0} {
    error "ECO: $source is not on the clock path of $register, so this database is not the one ATHI_ECO_CLOCK_MOVES was written for"
  }
  set tag [eco_name eco_clock]
  set new [odb::dbNet_create $block eco_net_$tag]
  $new setSigType CLOCK
  set buffer [odb::dbInst_create $block $move_cell $tag]
  set old [[$clock_pin getNet] getName]
  $clock_pin disconnect
  $clock_pin connect $new
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "ECO: clock of $register from $old to [$move_cell getName] $tag on $source"
  incr clock_moves
}
if {$clock_moves} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
puts "registers on an earlier clock: $clock_moves"

set upsized 0
set slew_buffers 0
if {[env_or ATHI_ECO_SLEW 0]} {
  set slew_cell [[ord::get_db] findMaster [env_or ATHI_ECO_SLEW_BUFFER BUFx6f_ASAP7_75t_L]]
  set slew_mode [env_or ATHI_ECO_SLEW_MODE resize]
  if {$slew_mode ni {resize vt}} { error "ECO: ATHI_ECO_SLEW_MODE is $slew_mode, not resize or vt" }
  set limit_ratio [dict create]
  for {set round 1} {$round <= [env_or ATHI_ECO_SLEW_ROUNDS 3]} {incr round} {
    set drivers [dict create]
    foreach kind {max_slew max_capacitance} {
      foreach name [eco_limit_pins $kind] {
        set driver [eco_driver $name]
        if {$driver ne ""} { dict set drivers $driver 1 }
      }
    }
    puts "ECO: slew round $round: [dict size $drivers] drivers of nets over a slew or capacitance limit"
    if {![dict size $drivers]} break
    set last [expr {$round == [env_or ATHI_ECO_SLEW_ROUNDS 3]}]
    set swaps 0
    foreach driver [dict keys $drivers] {
      lassign $driver kind name
      set stronger {}
      if {$kind eq "pin"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
        if {![[$inst getMaster] isBlock] && ![string match eco_slew_* [$inst getName]]} {
          set stronger [eco_family [$inst getMaster]]
        }
      }
      if {$slew_mode eq "vt"} {
        # flavour only: an LVT driver goes to SLVT, which keeps its footprint and its wires
        if {$kind ne "pin"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
        set master_name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $master_name]} continue
        set master [[ord::get_db] findMaster [string range $master_name 0 end-1]SL]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        dict set before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
        incr swaps
        incr upsized
      } elseif {[llength $stronger]} {
        # twice the drive, or the strongest there is
        set own [eco_strength [[$inst getMaster] getName]]
        set pick [lindex $stronger end]
        foreach master $stronger {
          if {[eco_strength [$master getName]] >= 2 * $own} { set pick $master; break }
        }
        # a stronger size has another footprint: the cell counts as changed, is legalized and its nets routed again
        $inst swapMaster $pick
        incr swaps
        incr upsized
      } elseif {$round == 1 && !($kind eq "pin" && [string match eco_slew_* [lindex [split $name /] 0]])} {
        eco_buffer_driver $kind $name $slew_cell
        puts "ECO: slew: [$slew_cell getName] after $name"
        incr slew_buffers
      }
    }
    puts "ECO: slew round $round: $swaps drivers resized"
    if {!$swaps} break
  }
}
puts "drivers resized for slew or capacitance: $upsized, buffers: $slew_buffers"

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
# Where a path still fails with every combinational cell on it in SLVT, its launching register goes to SLVT as
# well (ATHI_ECO_SETUP_REGISTERS = 1), for a faster clock to output; a register whose paths would then hold by less
# than ATHI_ECO_HOLD_MARGIN at either corner goes back.
set registers_swapped 0
if {$repair_setup && [env_or ATHI_ECO_SETUP_REGISTERS 0]} {
  set starts [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} continue
    set lib_cell [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_L $lib_cell] || ![[[ord::get_db] findMaster $lib_cell] isSequential]} continue
    dict set starts [get_full_name $cell] [list $cell $lib_cell]
  }
  dict for {name entry} $starts {
    lassign $entry cell lib_cell
    set inst [sta::sta_to_db_inst $cell]
    set old [$inst getMaster]
    set master [[ord::get_db] findMaster [string range $lib_cell 0 end-1]SL]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    set worst_hold [get_property [lindex [find_timing_paths -path_delay min -from $cell] 0] slack]
    if {$worst_hold ne "" && $worst_hold < $hold_margin} {
      $inst swapMaster $old
      puts "ECO: $name kept at [$old getName]: its hold would be $worst_hold"
      continue
    }
    dict set before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    incr registers_swapped
  }
  puts "ECO: [dict size $starts] launching registers of failing paths, $registers_swapped to SLVT"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
puts "cells swapped to SLVT: $swapped, registers: $registers_swapped"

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
# Endpoints that the flow's constraints do not time for hold but a sign-off mode does (ATHI_ECO_DELAY_PINS, each
# with its reason in the configuration) get a delay cell in front, whatever their slack here.
set delay_pins {}
foreach name [env_or ATHI_ECO_DELAY_PINS {}] {
  if {![llength [get_pins -quiet $name]]} { error "ECO: ATHI_ECO_DELAY_PINS names $name, which is no pin" }
  lappend delay_pins $name
}
set delay_master [[ord::get_db] findMaster [env_or ATHI_ECO_DELAY_CELL HB4xp67_ASAP7_75t_L]]
if {[llength $delay_pins] && $delay_master eq "NULL"} { error "ECO: no delay cell [env_or ATHI_ECO_DELAY_CELL {}]" }
set master [[ord::get_db] findMaster $hold_cell]
set held 0
foreach name [concat $delay_pins [lmap name $hold_pins { expr {$name in $delay_pins ? [continue] : $name} }]] {
  set pin [get_pins $name]
  set hold_slack [get_property $pin slack_min]
  set setup_slack [get_property $pin slack_max]
  set cell $master
  if {[lsearch -exact $delay_pins $name] >= 0} {
    set cell $delay_master
  } elseif {$setup_slack < $hold_setup_floor} {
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
  set inst [odb::dbInst_create $block $cell $tag]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  puts "ECO: hold at $name ($hold_slack ps, setup $setup_slack ps): [$cell getName] in front"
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
foreach net $clear_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $changed] cells new or resized, $moved new, resized or moved, [dict size $touched] nets rerouted"

if {[dict size $touched] && ![env_or ATHI_ECO_REROUTE 0]} {
  error "ECO: [dict size $touched] nets lost their wires, but ATHI_ECO_REROUTE is off"
}
if {[dict size $touched]} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter [env_or ATHI_ECO_DRT_END_ITER 64] -verbose 1
} else {
  puts "ECO: nothing to repair, the routing stands"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
file delete $spef
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
