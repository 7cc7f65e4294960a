# Reads a placed database (CHECK_DB) with its SDC (CHECK_SDC) in one mode (CHECK_MODE: flow, func or shift), and
# views of hardened blocks (CHECK_LIBS) if any. It exits 1 on a constraint that matches nothing, an unconstrained
# endpoint, a cell without supply or an unplaced instance.
set db_file $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set extra_libs [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

# slow corner views
foreach vt {LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if {[string match *DFFHQN* $file]} continue
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach file $extra_libs {
  read_liberty $file
}
read_db $db_file

# every query in the SDC must find something
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {$found eq "" && "-quiet" ni $args} {
      puts "ERROR: COMMAND $args matches nothing"
      incr ::failures
    }
    return $found
  }]
}
set ::env(SIGNOFF_MODE) $mode
if {$mode eq "flow"} {
  unset ::env(SIGNOFF_MODE)
}
read_sdc $sdc_file
source $platform/setRC.tcl

# unclocked registers, loops
if {![check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]} {
  puts "ERROR: check_setup in mode $mode is not clean"
  incr failures
}

# Unconstrained endpoints. This OpenSTA counts a setup check as unconstrained when no clocked data reaches it, even
# where a set_max_delay bounds every path that does: a hardened block's reset pin, modelled as a setup check, fed
# from an asynchronous reset port. Such an endpoint passes here only when it has timed paths and every one of them
# ends on a max delay bound; anything else stays an error.
set unconstrained 0
set bounded 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $error 1 end] {
    set pin [::checked_get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [::checked_get_ports -quiet $name]
    }
    set ends [find_timing_paths -to $pin -path_delay max -unconstrained -group_path_count 1000 -endpoint_path_count 1000]
    set kinds [lsort -unique [lmap end $ends {expr {[$end is_path_delay] ? "bound" : "other"}}]]
    if {$kinds eq "bound"} {
      incr bounded
    } else {
      puts "ERROR: unconstrained endpoint $name ([llength $ends] paths, ends: [join $kinds {, }])"
      incr unconstrained
    }
  }
}
puts "endpoints timed only by a max delay bound: $bounded"
puts "unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
  incr failures
}

# inputs without a delay must be asynchronous ones, bounded by set_max_delay in the SDC
set asynchronous [expr {[info exists ::env(CHECK_ASYNC)] ? $::env(CHECK_ASYNC) : {*rst_n*}}]
foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
  foreach name [lrange $error 1 end] {
    if {![llength [lmap pattern $asynchronous {if {[string match $pattern $name]} {set pattern} continue}]]} {
      puts "ERROR: input $name has no input delay"
      incr failures
    }
  }
}

# supplies and placement
set block [ord::get_db_block]
set unpowered 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
puts "instances with an unconnected supply pin: $unpowered"
puts "instances not placed: $unplaced"
if {$unpowered > 0 || $unplaced > 0} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ERROR: $net grid: $message"
    incr failures
  }
}

puts "mode $mode: [expr {$failures ? {FAIL} : {PASS}}] ($failures problems)"
exit [expr {$failures > 0}]
