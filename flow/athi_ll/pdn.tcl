add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set halo $::env(MACRO_ROWS_HALO_Y)

# The M5 straps take the partitions' phase, so they lie between every partition's pins. One M6 pair sits in the
# middle of each edge strip, and the pitch of 2.7 um carries it to the other strip. M6 and M7 are twice as dense as
# the partition's M6, at wider straps, since the band's west end draws the most current of the die over the widest
# span from its bumps (runs/athi_ll_grid_2.rst).
lassign $::env(ATHI_M5_STRAP) m5_width m5_spacing m5_pitch
set partition_x [expr {[lindex [[$block findInst u_port4] getLocation] 0] / double($dbu)}]
set m5_offset [expr {fmod($partition_x + $::env(ATHI_PARTITION_M5_PHASE), $m5_pitch)}]
set m6_width 0.416
set m6_spacing 0.096
set m6_pitch 2.7
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set south_rows [expr {[[[$block findInst u_port4] getBBox] yMin] / double($dbu) - $halo - $core_bottom}]
set m6_offset [expr {0.002 * round(($south_rows - $m6_pair) / 2 / 0.002)}]
set north_rows [expr {[[[$block findInst u_port0] getBBox] yMax] / double($dbu) + $halo}]
set north_pair [expr {$core_bottom + $m6_offset + $m6_pitch * floor(($core_top - $core_bottom - $m6_offset - $m6_pair) / $m6_pitch)}]
if {$north_pair < $north_rows} {
  error "no M6 strap pair in the north edge strip"
}

# Bump columns stand about 50 um apart from one edge to the other, VDD and VSS alternating, VDD at both edges.
# Each 16 um pad lies wholly inside the block.
set pad 16.0
set bump_columns [expr {int(round(($core_right - $core_left - $pad) / 50.0)) + 1}]
if {$bump_columns % 2 == 0} {
  incr bump_columns
}
set bump_pitch [expr {($core_right - $core_left - $pad) / ($bump_columns - 1)}]
set m9_width 1.6

# rails, M5 and M6 straps in the top's rows; M7, M8 and M9 over everything
# Cut pitches keep the stacked vias of M6 to M9 at the deck's cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
# Three straps of each net run under every bump column, the middle one centred on it, so that a bump's pad
# lands on all three. Straps nearer than 6 um to each other were left out by pdngen.
for {set column 0} {$column < $bump_columns} {incr column} {
  set centre [expr {$core_left + $pad / 2 + $column * $bump_pitch}]
  foreach offset {-6.0 0.0 6.0} {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * ($core_right - $core_left)}] \
      -offset [expr {$centre + $offset - $core_left}] -nets [expr {$column % 2 ? "VSS" : "VDD"}]
  }
}
# Rails are joined by one V1 cut every 0.216 um rather than a full row of them: a quarter of the cuts, and 2 GB
# less for the detailed router on the partition (athi_port route 3).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.216 0.216}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: M7 straps land on their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells athi_port
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

# register files: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M5}
