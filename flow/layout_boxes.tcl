# Instance boxes of a stage's database for the layout picture, grouped by lane

read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc corners {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

set out [open $::env(BOXES_FILE) w]
puts $out "die [corners [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set group lane$lane
  } else {
    set group shared
  }
  puts $out "$group [corners [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [corners $box]"
    }
  }
}
close $out
