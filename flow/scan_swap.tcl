# Scan flops: every flop becomes its sg13g2_sdfrbp twin, SCE on scan_en, SCD left for stitching.
# This runs before the power grid, because scan_replace crashes once the grid is built.

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set family $::env(SCAN_CELL_FAMILY)
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^sg13g2_dfrbp} [$master getName] $family twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 10 "no scan twin $twin_name for [$inst getName]"
  }

  # Same instance name, same connections
  set name [$inst getName]
  $inst rename "${name}.plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped to $family"

set left 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
  utl::error FLW 11 "$left flops have no scan twin"
}

save_stage 2_2_scan
