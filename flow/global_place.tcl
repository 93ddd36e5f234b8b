# Global placement

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]

# Ties: one cell per load, near it
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]

# buffer_ports skips inputs held by case analysis, so scan_en and scan_mode are free for it
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
buffer_ports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
global_connect

# SRAM pins: each read data pin's capture flop and each input pin's driver go to the pin, just
# outside the macro's halo. A_DOUT may drive only 64 fF and A_MEN needs its edge within 0.595 ns at
# the slow corner, and the placer had left some of these cells 250 um away (runs/012). A net that
# reaches several macros gets its driver at the middle of their pins. They are held there through
# global placement, so that their own logic is placed around them: moved after it, a comb
# write-data flop ended 500 um from its input logic and missed setup by 0.416 ns (runs/014).
set dbu [$block getDbUnitsPerMicron]
set below [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
set pulled 0
set targets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set edge [expr {[$box yMin] - $below}]
    } else {
      set edge [expr {[$box yMax] + $below}]
    }
    if {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {[$sink isInputSignal] && ![[$cell getMaster] isBlock]} { dict lappend targets $cell [list $x $edge] }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        dict lappend targets [$driver getInst] [list $x $edge]
      }
    }
  }
}
set pulled_cells {}
dict for {cell points} $targets {
  if {[$cell isFixed]} continue
  set x [expr {round([::tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
  set y [expr {round([::tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  lappend pulled_cells $cell
  incr pulled
}
puts "SRAM pin cells placed at their pins: $pulled"

# Front-end sample registers at their lane channel's west mouth, where the comb that reads them
# meets the line delays. The wire from the fe pins runs ahead of them, inside the input budget,
# instead of after them on the residual path (four lanes, DR-58).
if {[info exists ::env(FE_REGISTERS_AT_CHANNEL)] && $::env(FE_REGISTERS_AT_CHANNEL)} {
  set mouth_x {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set west_edge [[$inst getBBox] xMin]
    if {$mouth_x eq "" || $west_edge < $mouth_x} { set mouth_x $west_edge }
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/u_ld1_even/u_macro$} [$inst getName] -> lane]} {
      set channel_top($lane) [[$inst getBBox] yMin]
    }
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/u_ld2_even/u_macro$} [$inst getName] -> lane]} {
      set channel_bottom($lane) [[$inst getBBox] yMax]
    }
  }
  set mouth_x [expr {$mouth_x - round(($::env(MACRO_HALO) + 30.0) * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/u_seq/sample_[iq]} [$inst getName] -> lane]} continue
    $inst setLocation $mouth_x [expr {($channel_top($lane) + $channel_bottom($lane)) / 2}]
    $inst setPlacementStatus FIRM
    lappend pulled_cells $inst
    incr moved
  }
  puts "front-end sample registers placed at the channel mouths: $moved"
}

# Timing-driven placement stays off: its buffer removal and sizing would run before the scan
# chains exist.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1
foreach cell $pulled_cells { $cell setPlacementStatus PLACED }

estimate_parasitics -placement
report_design_area

save_stage 3_1_global_place
