# Spare cells on a grid over the placed logic, inputs tied

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/3_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# One group: gates for a metal-only fix and a scan flop for a lost register
set group_cells {
  sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_and2_2
  sg13g2_inv_4 sg13g2_inv_4 sg13g2_buf_8 sg13g2_mux2_2 sg13g2_a21oi_2 sg13g2_sdfrbpq_1
}
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set keep_out [expr {round(($::env(MACRO_HALO) + 5) * $dbu)}]

# Grid points clear of the macros and their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}
set points {}
set x_count [expr {int(ceil(double([$core dx]) / $pitch))}]
set y_count [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_step [expr {[$core dx] / $x_count}]
set y_step [expr {[$core dy] / $y_count}]
for {set column 0} {$column < $x_count} {incr column} {
  for {set row 0} {$row < $y_count} {incr row} {
    set x [expr {[$core xMin] + $x_step / 2 + $column * $x_step}]
    set y [expr {[$core yMin] + $y_step / 2 + $row * $y_step}]
    if {![in_macro $x $y]} { lappend points [list $x $y] }
  }
}

# Groups, each input on a tie cell of its own group. A tie drives at most eight pins,
# the kit's fanout limit.
set tie_master [$db findMaster sg13g2_tielo]
set vss_inputs {}
set spare_area 0.0
set group 0
foreach point $points {
  lassign $point x y
  set tie_pins {}
  set offset 0
  foreach cell_name $group_cells {
    set master [$db findMaster $cell_name]
    set inst [odb::dbInst_create $block $master spare_${group}_[incr index($group)]_$cell_name]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { lappend tie_pins [$inst findITerm [$mterm getName]] }
    }
  }
  set tie_count 0
  for {set first 0} {$first < [llength $tie_pins]} {incr first 8} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_[incr tie_count]]
    $tie setLocation [expr {$x + $offset}] [expr {$y + [$tie_master getHeight]}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_${group}_low_$tie_count]
    [$tie findITerm L_LO] connect $net
    foreach pin [lrange $tie_pins $first [expr {$first + 7}]] { $pin connect $net }
    set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
  }
  incr group
}
global_connect
detailed_placement
check_placement -verbose

# Gates stay untouched by repair; flops are left free, since the tree builder stops on a
# dont_touch flop (ODB-0370)
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *sdfrbpq* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d groups, %.0f um2, %.2f%% of the cell area" $group $spare_area \
  [expr {100.0 * $spare_area / $cell_area}]]
report_design_area

save_stage 4_1_spares
