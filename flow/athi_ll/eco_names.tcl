# The routed-database ECO's lists name objects of route 6. On a database rebuilt for it they must all be there, and
# in the same relation, before hours of detailed routing: each moved register's new clock net lies on its clock path,
# each final swap is from the LVT twin, and the clear's test-mode net comes from the test_mode port.
read_db $::env(ECO_NAMES_DB)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/athi_ll/repair_procs.tcl

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}
# odb keeps the brackets of a flattened name escaped
proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}
set failed 0

foreach {register source} [env_list ATHI_ECO_CLOCK_MOVES] {
  set inst [find_inst $register]
  set net [$block findNet $source]
  if {$inst eq "NULL" || $net eq "NULL"} {
    puts "ERROR: clock move $register to $source: no such instance or net"
    incr failed
    continue
  }
  if {[lsearch -exact [eco_upstream_nets [[$inst findITerm CLK] getNet]] $net] < 0} {
    puts "ERROR: clock move $register: $source is not on its clock path"
    incr failed
    continue
  }
  puts "clock move $register: $source is on its clock path"
}

foreach {name master} [env_list ATHI_FINAL_SWAPS] {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    puts "ERROR: final swap $name: no such instance"
    incr failed
    continue
  }
  set old [[$inst getMaster] getName]
  if {$old ne [regsub {_SL$} $master _L]} {
    puts "ERROR: final swap $name: $old is not the LVT twin of $master"
    incr failed
    continue
  }
  puts "final swap $name: $old to $master"
}

if {[info exists ::env(ATHI_ECO_CLEAR_TEST_NET)] && [$block findInst {u_reg_port.request$_DFF_PN0_}] eq "NULL"} {
  set net [$block findNet $::env(ATHI_ECO_CLEAR_TEST_NET)]
  if {$net eq "NULL"} {
    puts "ERROR: request clear: no net $::env(ATHI_ECO_CLEAR_TEST_NET)"
    incr failed
  } else {
    set source [lindex [eco_upstream_nets $net] end]
    if {[lsearch -exact [lmap bterm [$source getBTerms] {$bterm getName}] test_mode] < 0} {
      puts "ERROR: request clear: $::env(ATHI_ECO_CLEAR_TEST_NET) is not driven from the test_mode port"
      incr failed
    } else {
      puts "request clear: $::env(ATHI_ECO_CLEAR_TEST_NET) comes from test_mode"
    }
  }
}

if {$failed} {
  puts "ERROR: $failed entries of the ECO lists do not hold on $::env(ECO_NAMES_DB)"
  exit 1
}
puts "ECO lists hold on $::env(ECO_NAMES_DB)"
