# Timing repair on the global routes, in the global routing step's own session (POST_GLOBAL_ROUTE_TCL), where the
# router's state is still held, so that the incremental routing reroutes only the nets that the repair changed.
# The flow's own repair after global routing (repair_design, then repair_timing) is left out by
# SKIP_INCREMENTAL_REPAIR: its design repair reached 8,000 of 62,849 nets in 12 minutes (athi_ll route 2).
# Timing repair alone took 15 minutes on the global routes of athi_ll route 3, from -89.5 ps of setup to 0.0;
# the top has no routed-database ECO before its detailed routing, which takes hours, so hold is repaired here too.
log_cmd global_route -start_incremental
# Port budgets count from the register nearest the mean clock arrival, which the global routes move: the
# constraints are read again here, as sign-off reads them on its own parasitics. In athi_ll clock tree 2 the
# repair, with the constraints as read after the tree on placement wires, left hold at +1.8 ps; its database,
# read in a session of its own with the constraints read again on the global routes, showed -13.0 ps on the
# mesh inputs of the injection queue. Run again with the constraints read here: setup +10.3 ps, hold +4.4 ps.
set ::clock_tree_built 1
read_sdc $::env(ATHI_SDC)
log_cmd estimate_parasitics -global_routing
puts "before repair on the global routes:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Slew and capacitance on the global routes, for the nets over either limit less ATHI_GRT_ELECTRICAL_MARGIN
# percent only. Route 5 left 165 pins over 0.32 ns at SS after detailed routing (test_mode's 15 loads across the
# band at 1.797 ns) and 7 flop outputs over 46.08 fF. The flow's design repair after global routing reached 8,000
# of 62,849 nets in 12 minutes (athi_ll route 2), so every other net is kept from it.
if {[info exists ::env(ATHI_GRT_ELECTRICAL_MARGIN)]} {
  source $::env(FLOW_DIR)/athi_ll/repair_procs.tcl
  set margin $::env(ATHI_GRT_ELECTRICAL_MARGIN)
  set slew_limit 320
  set_max_transition [expr {$slew_limit * (1.0 - $margin / 100.0)}] [current_design]
  set repair_nets [dict create]
  foreach kind {max_slew max_capacitance} {
    foreach name [eco_limit_pins $kind 5_1_grt_electrical] {
      set pin [get_pins -quiet $name]
      set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
      if {$net eq ""} {
        error "electrical repair: no net found for $name"
      }
      dict set repair_nets [get_full_name $net] $net
    }
  }
  set_max_transition $slew_limit [current_design]
  puts "electrical repair on the global routes: [dict size $repair_nets] nets over the limits less $margin%"
  if {[dict size $repair_nets]} {
    set_dont_touch [get_nets *]
    unset_dont_touch [dict values $repair_nets]
    log_cmd repair_design -slew_margin $margin -cap_margin $margin -verbose
    unset_dont_touch [get_nets *]
  }
  puts "after electrical repair: [llength [eco_limit_pins max_slew 5_1_grt_electrical_after]] pins over the slew\
    limit, [llength [eco_limit_pins max_capacitance 5_1_grt_electrical_after]] over the capacitance limit"

}

log_cmd repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
# Ports held constant in every mode (ATHI_STATIC_PORTS) get a buffer tree of the project's own, since the resizer
# leaves a constant net alone: test_mode reached its 15 loads across the band through the port's driving cell
# at 1.6 ns of slew on the global routes (athi_ll clock tree 3). A strong buffer at the port drives one in the
# middle of the loads, from which a chain runs each way along the band with one buffer for each run of loads
# within ATHI_STATIC_SPAN um; a star of them from the port's buffer still met 0.9 to 1.0 ns at its far ends on
# placement wires. The tree goes in after the resizer's repairs, in the database alone: put in before them, it
# left the resizer's parasitics inconsistent (EST-0104).
if {[info exists ::env(ATHI_STATIC_PORTS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root_master [[ord::get_db] findMaster $::env(ATHI_STATIC_ROOT_BUFFER)]
  set leaf_master [[ord::get_db] findMaster $::env(ATHI_STATIC_BUFFER)]
  if {$root_master eq "NULL" || $leaf_master eq "NULL"} {
    error "static ports: no cell $::env(ATHI_STATIC_ROOT_BUFFER) or $::env(ATHI_STATIC_BUFFER)"
  }
  set span [expr {$::env(ATHI_STATIC_SPAN) * $dbu}]
  foreach port_name $::env(ATHI_STATIC_PORTS) {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
      error "static ports: no port $port_name"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
    set loads [lsort -integer -index 1 $loads]

    # the root just inside the die from the pin
    set box [$bterm getBBox]
    set die [$block getDieArea]
    set inset [expr {2 * [$root_master getHeight]}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
    set root [odb::dbInst_create $block $root_master static_${port_name}_root]
    set root_net [odb::dbNet_create $block static_${port_name}_root_net]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    [$root findITerm Y] connect $root_net

    set groups {}
    set group {}
    foreach load $loads {
      if {[llength $group] && [lindex $load 1] - [lindex $group 0 1] > $span} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    set middle_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]]] /
      [llength $loads])}]
    set middle [odb::dbInst_create $block $leaf_master static_${port_name}_middle]
    set middle_net [odb::dbNet_create $block static_${port_name}_middle_net]
    $middle setLocation $x $middle_y
    $middle setPlacementStatus PLACED
    [$middle findITerm A] connect $root_net
    [$middle findITerm Y] connect $middle_net
    set west {}
    set east {}
    foreach group $groups {
      set centre [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      if {$centre < $x} {
        lappend west [list $centre $group]
      } else {
        lappend east [list $centre $group]
      }
    }
    set index 0
    foreach side [list [lsort -integer -decreasing -index 0 $west] [lsort -integer -index 0 $east]] {
      set feed $middle_net
      foreach entry $side {
        set group [lindex $entry 1]
        set leaf [odb::dbInst_create $block $leaf_master static_${port_name}_$index]
        set leaf_net [odb::dbNet_create $block static_${port_name}_net_$index]
        set cx 0
        set cy 0
        foreach load $group {
          lassign $load iterm lx ly
          $iterm disconnect
          $iterm connect $leaf_net
          set cx [expr {$cx + $lx}]
          set cy [expr {$cy + $ly}]
        }
        $leaf setLocation [expr {round($cx / [llength $group])}] [expr {round($cy / [llength $group])}]
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect $feed
        [$leaf findITerm Y] connect $leaf_net
        set feed $leaf_net
        incr index
      }
    }
    [$root findITerm A] connect $net
    puts "static ports: $port_name drives [llength $loads] loads through [$root_master getName] and [expr {$index + 1}]\
      [$leaf_master getName]"
  }
}

log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
log_cmd estimate_parasitics -global_routing
puts "after repair on the global routes:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
