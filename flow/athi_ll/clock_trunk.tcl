# The core_clk trunk from the north-edge pin to the eight partitions' clock pins, built by hand after the tree
# builder has built the top's register tree (doc/plan.rst, clocking).
#
# Left to the tree builder, the partitions' pins came at 310 to 350 ps on placement wires and about 430 ps on
# routed ones (athi_ll clock tree 1, route 3): with the partitions' own 250 ps that is over the 595 ps of the
# specification. The trunk here runs down the channel between u_port1 and u_port2 to the middle of the band, and
# from there as an H: one branch to the middle of each half of the band, one from there to each column of
# partitions, and one buffer a column driving the clock pins of the partition above and the one below. Every
# partition pin is thus seven buffers from the port over the same length of wire. Repeaters stand at most
# ATHI_TRUNK_STEP um apart.
#
# cts_pre.tcl takes the partitions' clock pins off the clock before the tree is built (ATHI_TRUNK_PINS); this
# joins them to the trunk, which starts at the port's net beside the register tree's root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(ATHI_TRUNK_BUFFER)]
if {$::trunk_master eq "NULL"} {
  error "trunk: no cell $::env(ATHI_TRUNK_BUFFER)"
}
set ::step [expr {round($::env(ATHI_TRUNK_STEP) * $dbu)}]
set ::trunk_count 0

proc ::trunk_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one trunk buffer at (x, y), fed from net; returns its output net
proc ::trunk_buffer {net x y} {
  set block [ord::get_db_block]
  set index $::trunk_count
  incr ::trunk_count
  set buffer [odb::dbInst_create $block $::trunk_master clktrunk_$index]
  set width [$::trunk_master getWidth]
  $buffer setLocation [expr {$x - $width / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block clktrunk_net_$index]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  return $out
}

# a run from (x0, y0) to (x1, y1), upright first, with a repeater every step and a buffer at its end
proc ::trunk_run {net x0 y0 x1 y1} {
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil(double($length) / $::step)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {double($length) * $i / $count}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [::trunk_buffer $net [expr {round($x)}] [expr {round($y)}]]
  }
  return $net
}
if {![llength $::athi_trunk_pins]} {
  error "trunk: no partition clock pins were held off the tree"
}
# the trunk starts where the pins' net was driven: the clock port, or the buffer at it (ATHI_CLOCK_PORT_BUFFER)
set root_net [$block findNet [lindex $::athi_trunk_pins 0 2]]
set port_driver ""
foreach bterm [$root_net getBTerms] {
  set port_driver [$bterm getBBox]
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_driver [[$iterm getInst] getBBox]
  }
}
if {$port_driver eq ""} {
  error "trunk: [$root_net getName] has no driver"
}
lassign [::trunk_centre $port_driver] port_x port_y

# partition pins by column (x), north and south
set columns {}
foreach entry $::athi_trunk_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [::trunk_centre [$iterm getBBox]] x y
  dict lappend columns [expr {round($x / double($dbu))}] [list $iterm $x $y]
}
if {[dict size $columns] != 4} {
  error "trunk: partition clock pins stand in [dict size $columns] columns, four expected"
}
set column_x {}
set ys {}
dict for {key pins} $columns {
  if {[llength $pins] != 2} {
    error "trunk: column at $key um has [llength $pins] partition clock pins, two expected"
  }
  lappend column_x [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
  lappend ys [lindex $pins 0 2] [lindex $pins 1 2]
}
set order [lsort -integer -indices $column_x]
set column_x [lmap i $order {lindex $column_x $i}]
set column_pins [lmap i $order {lindex [dict values $columns] $i}]
# The H's cross-bar runs ATHI_TRUNK_OFFSET um above the band's middle, clear of the register file row there,
# whose obstruction on M1 to M4 made the western branches 50 to 80 ps slower than the eastern ones on the global
# routes when the cross-bar ran through it (experiment on the top's placement, flow/athi_ll/clock_trunk.tcl).
set offset [expr {[info exists ::env(ATHI_TRUNK_OFFSET)] ? round($::env(ATHI_TRUNK_OFFSET) * $dbu) : 0}]
set middle_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) + $offset}]
set west_x [expr {round(([lindex $column_x 0] + [lindex $column_x 1]) / 2.0)}]
set east_x [expr {round(([lindex $column_x 2] + [lindex $column_x 3]) / 2.0)}]
set centre_x [expr {round(($west_x + $east_x) / 2.0)}]

# root buffer just below the driver, then down the channel to the band's middle
set root_y [expr {$port_y - round(1.0 * $dbu)}]
set net [::trunk_buffer $root_net $port_x $root_y]
set centre_net [::trunk_run $net $port_x $root_y $centre_x $middle_y]
foreach {half_x columns_of_half} [list $west_x {0 1} $east_x {2 3}] {
  set half_net [::trunk_run $centre_net $centre_x $middle_y $half_x $middle_y]
  foreach column $columns_of_half {
    set column_net [::trunk_run $half_net $half_x $middle_y [lindex $column_x $column] $middle_y]
    foreach pin [lindex $column_pins $column] {
      [lindex $pin 0] connect $column_net
    }
  }
}
puts "trunk: $::trunk_count buffers ($::env(ATHI_TRUNK_BUFFER)) from [$root_net getName] to\
  [llength $::athi_trunk_pins] partition clock pins"
estimate_parasitics -placement
