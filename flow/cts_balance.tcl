# Leaf groups brought up to the latest of their clock with delay buffers ahead of their driver.
# The tree builder balances clock gates as macro sinks and leaves the registers behind a gate with few loads
# up to 130 ps early, which costs both setup and hold. Each register group (the registers on one leaf net) that
# arrives more than ATHI_BALANCE_TOLERANCE early gets a chain of buffers in front of its leaf buffer or clock gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance $::env(ATHI_BALANCE_TOLERANCE)
set delay_cell $::env(ATHI_BALANCE_CELL)
set step_estimate 22.0
set master_delay [[ord::get_db] findMaster $delay_cell]
set inserted 0

proc ::balance_groups {clock} {
  # driving cell -> latest arrival (ps) of the registers on its output net
  set groups {}
  set ::balance_macro_pins 0
  set ::balance_macro_groups {}
  set ::balance_macro_drivers {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    # Register files (ATHI_MACRO_CLOCK_PINS) are balanced as registers are: on their own buffer from a leaf's
    # input they were clocked 120 to 155 ps before the registers that talk to them, which cost their address
    # setup and counted into the tree's skew. Other blocks come in below with their own latency.
    if {[[$sink getMaster] getType] eq "BLOCK"} {
      set pin_name [lindex [split [get_full_name $pin] /] end]
      if {"[[$sink getMaster] getName]:$pin_name" ni $::env(ATHI_MACRO_CLOCK_PINS)} continue
      incr ::balance_macro_pins
    }
    set inst [get_cells -of_objects $driver]
    if {![dict exists $groups $inst] || [dict get $groups $inst] < $arrival} {
      dict set groups $inst $arrival
    }
  }
  # hardened blocks, whose clock pin leads to their own tree (ATHI_BALANCE_MACROS: {master pin latency_ps} ...)
  foreach entry $::env(ATHI_BALANCE_MACROS) {
    lassign $entry master_name pin_name latency
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {$pin eq ""} {
        error "balance: no timing pin for [$inst getName]/$pin_name"
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
      set arrival [expr {$arrival + $latency}]
      dict set ::balance_macro_groups [get_full_name $pin] $arrival
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} continue
      set cell [get_cells -of_objects $driver]
      dict set ::balance_macro_drivers $cell 1
      if {![dict exists $groups $cell] || [dict get $groups $cell] < $arrival} {
        dict set groups $cell $arrival
      }
    }
  }
  return $groups
}

foreach clock [lmap item [all_clocks] {get_name $item}] {
  for {set round 0} {$round < 3} {incr round} {
    set groups [::balance_groups $clock]
    if {[dict size $groups] < 2} break
    # a clock's set target (ATHI_BALANCE_TARGET: {clock ps} ...) raises the early groups to it and leaves the
    # late ones; otherwise the latest group is the target
    set targets [expr {[info exists ::env(ATHI_BALANCE_TARGET)] ? $::env(ATHI_BALANCE_TARGET) : {}}]
    # A target from the median is set in the first round, and later rounds only mend what it left: read again
    # after the early groups were raised, the median rose with them, 40 ps a round (athi_ll clock tree 3).
    set by_median [expr {[dict exists $targets $clock] && [dict get $targets $clock] eq "macros"}]
    if {$round == 0 || !$by_median} {
      if {$by_median} {
        # "macros": the later of the latest hardened block's registers (its pin plus its own latency) and the
        # median register group, so that the top's registers and the partitions' flops meet and nothing waits for
        # a late register group
        if {![dict size $::balance_macro_groups]} {
          error "balance: $clock has the target macros, but no block of ATHI_BALANCE_MACROS is on it"
        }
        set register_arrivals {}
        dict for {cell arrival} $groups {
          if {![dict exists $::balance_macro_drivers $cell]} {
            lappend register_arrivals $arrival
          }
        }
        set register_arrivals [lsort -real $register_arrivals]
        set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
        set target [tcl::mathfunc::max $median {*}[dict values $::balance_macro_groups]]
      } elseif {[dict exists $targets $clock]} {
        set target [dict get $targets $clock]
      } else {
        set target [tcl::mathfunc::max {*}[dict values $groups]]
      }
    }
    set added 0
    dict for {cell arrival} $groups {
      set count [expr {int(($target - $arrival) / $step_estimate)}]
      if {$target - $arrival <= $tolerance || $count < 1} continue
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      # the driver's clock input: CLK on a clock gate, A on a buffer
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      # the chain is built in the database and timed once a round, since each insert_buffer re-times the design
      set iterm [$inst findITerm $input]
      if {$iterm eq "NULL"} {
        error "balance: $name ($master) has no pin $input"
      }
      set net [$iterm getNet]
      lassign [$inst getLocation] x y
      # Where the driver also feeds a clock gate or a buffer of the tree, the chain goes beside it, in front of
      # the group's registers alone, its last stage a leaf buffer: put in front of the driver, it delayed a gated
      # branch that was already the latest (a leaf with six flops and the gate of u_xbar_data.g_output[2], 95 ps,
      # athi_ll clock tree 3).
      set side {}
      set out [$inst getFirstOutput]
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set load_master [$load_inst getMaster]
        if {[string match ICG* [$load_master getName]] ||
            (![$load_master isSequential] && [$load_master getType] ne "BLOCK" &&
             ![string match clkload* [$load_inst getName]])} {
          set side [lmap register [[$out getNet] getITerms] {
            set register_master [[$register getInst] getMaster]
            expr {[$register isInputSignal] && ![string match ICG* [$register_master getName]] &&
                  ([$register_master isSequential] || [$register_master getType] eq "BLOCK") ? $register : [continue]}
          }]
          set net [$out getNet]
          break
        }
      }
      if {[llength $side]} {
        set iterm ""
      } else {
        $iterm disconnect
      }
      for {set i 0} {$i < $count} {incr i} {
        # names already taken (a second run on a balanced database) are skipped
        while {[$block findInst clkdelay_$inserted] ne "NULL" || [$block findNet clkdelay_net_$inserted] ne "NULL"} {
          incr inserted
        }
        set stage [expr {[llength $side] && $i == $count - 1 ? $::env(ATHI_MACRO_CLOCK_BUFFER) : $delay_cell}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $stage] clkdelay_$inserted]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clkdelay_net_$inserted]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr inserted
        incr added
      }
      if {[llength $side]} {
        foreach register $side {
          $register disconnect
          $register connect $net
        }
      } else {
        $iterm connect $net
      }
    }
    estimate_parasitics -placement
    puts [format "balance: %s round %d target %.1f ps, %d buffers, %d register file clock pins among the groups" \
      $clock $round $target $added $::balance_macro_pins]
    if {$added == 0} break
  }
}
global_connect
puts "balance: $inserted delay buffers in all"
