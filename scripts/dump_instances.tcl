read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_LIST) w]

set die [$block getDieArea]
puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "MACRO" : [$master getType]}]
  puts $out "[$inst getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "BLOCKAGE PLACE [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
