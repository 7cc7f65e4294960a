# Functional ECO of the register port, sourced by route_eco.tcl with ATHI_ECO_REQUEST_CLEAR = 1, on a database
# synthesized before the core reset cleared the request: the request and request_in flops are made anew as flops
# with an asynchronous clear from the core reset's reg_clk copy, under the names that synthesis now gives them.
# Flops with an asynchronous reset have no scan twin, so both leave reg_clk's scan chain, as a new synthesis would
# leave them. A database that has them already is left as it is.
set clear_pairs {
  u_reg_port.request$_SDFF_PN0_ u_reg_port.request$_DFF_PN0_
  u_reg_port.request_in$_SDFF_PN0_ u_reg_port.request_in$_DFF_PN0_
}
set clear_flops 0
set clear_nets {}

if {[$block findInst {u_reg_port.request$_DFF_PN0_}] ne "NULL"} {
  puts "ECO: request clear: the register port's request flops have their clear already"
} else {
  set db [ord::get_db]
  foreach cell {DFFASRHQNx1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
    if {[$db findMaster $cell] eq "NULL"} { error "ECO: request clear: no master $cell" }
  }

  # the clear: test_mode ? core_rst_n : the synchronizer's second stage, as u_reg_core_reset has it
  set sync [$block findInst {u_reg_core_reset.stage2$_DFF_PN0_}]
  if {$sync eq "NULL"} { error "ECO: request clear: no u_reg_core_reset.stage2" }
  set stage_n [[$sync findITerm QN] getNet]
  set reset_pin [[$sync findITerm RESETN] getNet]
  set test_net [$block findNet [env_or ATHI_ECO_CLEAR_TEST_NET test_mode]]
  if {$test_net eq "NULL"} { error "ECO: request clear: no net [env_or ATHI_ECO_CLEAR_TEST_NET test_mode]" }
  set test_source [lindex [eco_upstream_nets $test_net] end]
  if {[lsearch -exact [lmap bterm [$test_source getBTerms] {$bterm getName}] test_mode] < 0} {
    error "ECO: request clear: [$test_net getName] is not driven from the test_mode port"
  }
  set at [$sync getLocation]

  proc clear_cell {master name pins} {
    global block at
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}$at
    $inst setPlacementStatus PLACED
    return $inst
  }
  set test_n [odb::dbNet_create $block eco_net_clear_test_n]
  set stage [odb::dbNet_create $block eco_net_clear_stage]
  set clear [odb::dbNet_create $block eco_net_clear]
  set tie [odb::dbNet_create $block eco_net_clear_tie]
  clear_cell INVx1_ASAP7_75t_L eco_clear_test_n [list A $test_net Y $test_n]
  clear_cell INVx1_ASAP7_75t_L eco_clear_stage [list A $stage_n Y $stage]
  clear_cell AO22x1_ASAP7_75t_L eco_clear_mux [list A1 $test_net A2 $reset_pin B1 $test_n B2 $stage Y $clear]
  clear_cell TIEHIx1_ASAP7_75t_L eco_clear_tie [list H $tie]

  # each flop anew, and its successor in the chain takes the chain from the flop's own scan input
  set removed {}
  foreach {old new} $clear_pairs {
    set inst [$block findInst $old]
    if {$inst eq "NULL"} { error "ECO: request clear: no $old" }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    foreach pin {CLK D QN} {
      if {![dict exists $nets $pin]} { error "ECO: request clear: $old has no net on $pin" }
    }
    set at [$inst getLocation]
    odb::dbInst_destroy $inst
    set output [dict get $nets QN]
    if {[dict exists $nets SI]} {
      set chain [dict get $nets SI]
      if {[llength [$output getBTerms]]} { error "ECO: request clear: $old ends a scan chain" }
      foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI"} continue
        $iterm disconnect
        $iterm connect $chain
        lappend clear_nets $chain
        puts "ECO: request clear: [[$iterm getInst] getName] takes the scan chain from [$chain getName]"
      }
    }
    clear_cell DFFASRHQNx1_ASAP7_75t_L $new [list CLK [dict get $nets CLK] D [dict get $nets D] QN $output \
                                               RESETN $clear SETN $tie]
    lappend removed $old
    lappend clear_nets $output
    incr clear_flops
    puts "ECO: request clear: $old made anew as $new, cleared by eco_net_clear"
  }

  # the scan chain list loses both flops
  set chain_path $::env(RESULTS_DIR)/scan_chains.txt
  set chain_start $::env(RESULTS_DIR)/scan_chains_pre_eco.txt
  if {![file exists $chain_start]} {
    file copy $chain_path $chain_start
  }
  set in [open $chain_start]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set kept {}
  set header -1
  set dropped 0
  foreach line $lines {
    if {[regexp {^chain (\S+) (\S+) (\d+)$} $line -> chain clock count]} {
      lappend kept $line
      set header [expr {[llength $kept] - 1}]
      continue
    }
    if {[lsearch -exact $removed [string trim $line]] >= 0} {
      lassign [lindex $kept $header] - chain clock count
      lset kept $header "chain $chain $clock [expr {$count - 1}]"
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != [llength $removed]} {
    error "ECO: request clear: $dropped of [llength $removed] flops found in $chain_path"
  }
  set out [open $chain_path w]
  puts $out [join $kept \n]
  close $out
}
puts "ECO: request clear: $clear_flops flops with an asynchronous clear"
