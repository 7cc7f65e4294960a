# Placement blockages serve placement and repair only. Filler goes into them, so that each row's wells run
# through to a tap.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "placement blockages removed before fill: $removed"
