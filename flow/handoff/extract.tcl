suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# detailed wires
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "routed: [expr {$signal_nets - $unrouted}] of $signal_nets signal nets have detailed wires"
if {$unrouted && $::env(HANDOFF_UNROUTED) ne "1"} {
  puts "ERROR: $unrouted signal nets of [$block getName] have no detailed wires"
  exit 1
}

# netlist without tap, fill and decap cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)

# parasitics, as the flow's final report extracts them; a database without wires (a stand-in) gets placement
# estimates
if {$::env(HANDOFF_SPEF) ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {$unrouted} {
    estimate_parasitics -placement -spef_file $::env(HANDOFF_SPEF)
    puts "parasitics: placement estimates (estimate_parasitics with the platform's setRC.tcl), since the database has no detailed wires"
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(HANDOFF_SPEF)
    puts "parasitics: extracted by extract_parasitics with the platform's rcx_patterns.rules"
  }
  if {![file exists $::env(HANDOFF_SPEF)]} {
    puts "ERROR: no parasitics written for [$block getName]"
    exit 1
  }
}

if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
