# Boxes of ECO 1's final database for its layout picture (make doc/eco1_routed.png): the die, the
# macros, every spare cell, joined or not, and the wires of each net whose pins the ECO changed.
# Cells and wires are drawn widened (ECO1_MARK_UM, ECO1_WIRE_UM) so that they show at the scale
# of the whole die; the picture shows where the change lies, not its geometry.

read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mark [expr {$::env(ECO1_MARK_UM) / 2.0}]
set wide [expr {$::env(ECO1_WIRE_UM) / 2.0}]
proc corners {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}
proc widened {x1 y1 x2 y2 half} {
  set cx [expr {($x1 + $x2) / 2.0}]
  set cy [expr {($y1 + $y2) / 2.0}]
  return [list [expr {min($x1, $cx - $half)}] [expr {min($y1, $cy - $half)}] \
            [expr {max($x2, $cx + $half)}] [expr {max($y2, $cy + $half)}]]
}
proc read_list {file} {
  set names {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lappend names $line
  }
  close $in
  return $names
}

set joined [read_list $::env(ECO1_JOINED)]
set touched [read_list $::env(ECO1_TOUCHED)]
set out [open $::env(BOXES_FILE) w]
puts $out "die [corners [$block getDieArea]]"
set counts [dict create macro 0 spare_free 0 spare_joined 0 eco_net 0 eco_net_unwired 0 eco_wire 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[string match spare_* $name]} {
    set group [expr {$name in $joined ? "spare_joined" : "spare_free"}]
  } else {
    continue
  }
  dict incr counts $group
  set box [corners [$inst getBBox]]
  if {$group ne "macro"} { set box [widened {*}$box $mark] }
  puts $out "$group $box"
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ERROR: net $name of the touched list is not in the database"
    exit 1
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # A spare's tie net whose last input the ECO took has one pin left and no wire
    puts "no wire: $name ([llength [$net getITerms]] pins)"
    dict incr counts eco_net_unwired
    continue
  }
  dict incr counts eco_net
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape_item [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape_item]} {
      set shape [$shape_item cget -shape]
      if {[$shape isVia]} { continue }
      set x1 [expr {double([$shape xMin]) / $dbu}]
      set y1 [expr {double([$shape yMin]) / $dbu}]
      set x2 [expr {double([$shape xMax]) / $dbu}]
      set y2 [expr {double([$shape yMax]) / $dbu}]
      if {$x2 - $x1 > $y2 - $y1} {
        set cy [expr {($y1 + $y2) / 2.0}]
        set box [list $x1 [expr {$cy - $wide}] $x2 [expr {$cy + $wide}]]
      } else {
        set cx [expr {($x1 + $x2) / 2.0}]
        set box [list [expr {$cx - $wide}] $y1 [expr {$cx + $wide}] $y2]
      }
      puts $out "eco_net $box"
      dict incr counts eco_wire
    }
  }
}
close $out
puts "boxes: $counts"
if {[dict get $counts spare_joined] != [llength $joined]} {
  puts "ERROR: [dict get $counts spare_joined] joined spares found, [llength $joined] listed"
  exit 1
}
