# The core_clk trunk from the north-edge pin to the band and from there to the eight partitions' clock pins
# (doc/plan.rst, clocking). Sourced by cts_pre.tcl once the partitions' clock pins are off the clock
# (ATHI_TRUNK_PINS): it runs the channel between u_port1 and u_port2 down to the middle of the band, where the tree
# builder's root then stands, and after the tree is built cts_post.tcl calls trunk_h for the rest. That runs as an
# H: one branch to the middle of each half of the band, one from there to each column of partitions, and one buffer
# a column driving the clock pins of the partition above and the one below. Repeaters stand at most
# ATHI_TRUNK_STEP um apart.
#
# Left to the tree builder, the partitions' pins came at 310 to 350 ps on placement wires and about 430 ps on routed
# ones (athi_ll clock tree 1, route 3). With the builder's root at the port, 138 um from the band, the top's
# register tree took 80 ps before its first level (athi_ll clock tree 2).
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
proc ::trunk_buffer {net x y {master ""}} {
  set block [ord::get_db_block]
  set index $::trunk_count
  incr ::trunk_count
  if {$master eq ""} {
    set master $::trunk_master
  }
  set buffer [odb::dbInst_create $block $master clktrunk_$index]
  set width [$master getWidth]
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
set ::trunk_root_net [$block findNet [lindex $::athi_trunk_pins 0 2]]
set port_driver ""
foreach bterm [$::trunk_root_net getBTerms] {
  set port_driver [$bterm getBBox]
}
foreach iterm [$::trunk_root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_driver [[$iterm getInst] getBBox]
  }
}
if {$port_driver eq ""} {
  error "trunk: [$::trunk_root_net getName] has no driver"
}
lassign [::trunk_centre $port_driver] ::trunk_port_x ::trunk_port_y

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
set ::trunk_column_x [lmap i $order {lindex $column_x $i}]
set ::trunk_column_pins [lmap i $order {lindex [dict values $columns] $i}]

# The H's cross-bar runs ATHI_TRUNK_OFFSET um above the band's middle, clear of the register file row there,
# whose obstruction on M1 to M4 made the western branches 50 to 80 ps slower than the eastern ones on the global
# routes when the cross-bar ran through it (athi_ll clock tree 2).
set offset [expr {[info exists ::env(ATHI_TRUNK_OFFSET)] ? round($::env(ATHI_TRUNK_OFFSET) * $dbu) : 0}]
set ::trunk_middle_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) + $offset}]
set ::trunk_west_x [expr {round(([lindex $::trunk_column_x 0] + [lindex $::trunk_column_x 1]) / 2.0)}]
set ::trunk_east_x [expr {round(([lindex $::trunk_column_x 2] + [lindex $::trunk_column_x 3]) / 2.0)}]
set ::trunk_centre_x [expr {round(($::trunk_west_x + $::trunk_east_x) / 2.0)}]

# From the port's buffer down the channel to the band's middle, where a buffer of ATHI_TRUNK_BAND_BUFFER drives
# the tree builder's root and the H; returns the net there. The port's BUFx24 drives the channel's wire itself: a
# BUFx16f just below it and another at the band took 94 ps, 69 ps of them at the band's 46 fF (clock tree 3).
proc ::trunk_channel {} {
  set band_master [[ord::get_db] findMaster $::env(ATHI_TRUNK_BAND_BUFFER)]
  if {$band_master eq "NULL"} {
    error "trunk: no cell $::env(ATHI_TRUNK_BAND_BUFFER)"
  }
  # a channel longer than one step gets its repeaters first
  set length [expr {abs($::trunk_port_y - $::trunk_middle_y) + abs($::trunk_port_x - $::trunk_centre_x)}]
  set net $::trunk_root_net
  if {$length > $::step} {
    set net [::trunk_run $net $::trunk_port_x $::trunk_port_y $::trunk_centre_x $::trunk_middle_y]
  }
  return [::trunk_buffer $net $::trunk_centre_x $::trunk_middle_y $band_master]
}

# the H from the band's middle to the partition pins
proc ::trunk_h {centre_net} {
  set first $::trunk_count
  foreach {half_x columns_of_half} [list $::trunk_west_x {0 1} $::trunk_east_x {2 3}] {
    set half_net [::trunk_run $centre_net $::trunk_centre_x $::trunk_middle_y $half_x $::trunk_middle_y]
    foreach column $columns_of_half {
      set column_net [::trunk_run $half_net $half_x $::trunk_middle_y [lindex $::trunk_column_x $column] \
        $::trunk_middle_y]
      foreach pin [lindex $::trunk_column_pins $column] {
        [lindex $pin 0] connect $column_net
      }
    }
  }
  puts "trunk: [expr {$::trunk_count - $first}] buffers ($::env(ATHI_TRUNK_BUFFER)) from [$centre_net getName] to\
    [llength $::athi_trunk_pins] partition clock pins"
}
