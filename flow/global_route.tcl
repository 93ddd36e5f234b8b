# Global route and antenna repair

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/4_cts.odb

# The platform's layer RC reads Metal5 at less than half of this design's extracted capacitance
# and Metal2 at five times its resistance, so global route estimates with values fitted to a
# routed and extracted database of this design
source $::env(ACR_ROOT)/flow/rc_layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(PNR_DONT_USE)

set reports $::stage_dir/reports
file mkdir $reports

# Diodes at the SRAM edges. The macro abstract carries no antenna values, so a net that crosses
# its edge can break the rule in the GDS while check_antennas passes. Each macro input gets a
# diode beside its pin, and each gate that a macro output drives gets one beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master macro_diode_[incr ::diode_count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
        lassign [$sink getAvgXY] ok x y
        add_diode $net $x $y
      }
    }
  }
}
puts "macro diodes: $diode_count"

# Each macro input's diode goes on the free sites of the row nearest its pin and is held there
# (FIRM) while the other cells are legalized around it. Left to the legalizer, a diode lands
# behind the capture flops and the other diodes of the macro edge, up to 550 um from its pin,
# and a route that joins it only above Metal4 breaks the antenna rule in the GDS although the
# router counts the diode (design review DR-35). Rows are cut at the macro halos, so every row
# site is outside them. A pin with no free site within the search keeps the legalizer's place.
set dbu [$block getDbUnitsPerMicron]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
    [$row getOrient] [expr {[$box yMax] - [$box yMin]}]]
}
set row_ys [lsort -integer [dict keys $row_segments]]
set row_taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend row_taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
proc diode_site_free {y x0 x1} {
  if {![dict exists $::row_taken $y]} { return 1 }
  foreach span [dict get $::row_taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
  }
  return 1
}
set diode_width [$diode_master getWidth]
set search_sites 60
set search_dbu [expr {$search_sites * 480}]
set diode_distances {}
set diodes_kept 0
foreach diode [$block getInsts] {
  if {[$diode getMaster] ne $diode_master || ![string match macro_diode_* [$diode getName]]} continue
  set iterm [$diode findITerm A]
  set pin_iterm ""
  foreach sink [[$iterm getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isBlock] && [$sink isInputSignal]} { set pin_iterm $sink }
  }
  if {$pin_iterm eq ""} continue
  lassign [$pin_iterm getAvgXY] ok px py
  set best ""
  set best_d Inf
  set nearest_rows [lsort -real -index 0 [lmap y $row_ys {list [expr {abs($y - $py)}] $y}]]
  foreach entry $nearest_rows {
    set y [lindex $entry 1]
    if {[lindex $entry 0] - $search_dbu >= $best_d} break
    foreach segment [dict get $row_segments $y] {
      lassign $segment x_lo x_hi site_w orient row_h
      set dy [expr {abs($y + $row_h / 2.0 - $py)}]
      if {$dy >= $best_d || $x_hi < $px - $search_dbu || $x_lo > $px + $search_dbu} continue
      set x_start [expr {$x_lo + round(($px - $diode_width / 2.0 - $x_lo) / double($site_w)) * $site_w}]
      for {set k 0} {$k <= $search_sites} {incr k} {
        foreach sign [expr {$k == 0 ? "1" : "1 -1"}] {
          set x0 [expr {$x_start + $sign * $k * $site_w}]
          set x1 [expr {$x0 + $diode_width}]
          if {$x0 < $x_lo || $x1 > $x_hi || ![diode_site_free $y $x0 $x1]} continue
          set d [expr {hypot($x0 + $diode_width / 2.0 - $px, $dy)}]
          if {$d < $best_d} {
            set best_d $d
            set best [list $x0 $y $orient]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    incr diodes_kept
    continue
  }
  lassign $best x0 y orient
  $diode setOrient $orient
  $diode setLocation $x0 $y
  $diode setPlacementStatus FIRM
  dict lappend row_taken $y [list $x0 [expr {$x0 + $diode_width}]]
  lappend diode_distances [expr {$best_d / $dbu}]
}
set diode_distances [lsort -real $diode_distances]
if {[llength $diode_distances]} {
  puts [format "macro input diodes on their nearest rows: %d, pin to diode median %.1f um, largest %.1f um; left to the legalizer: %d" \
    [llength $diode_distances] [lindex $diode_distances [expr {[llength $diode_distances] / 2}]] \
    [lindex $diode_distances end] $diodes_kept]
}
global_connect
detailed_placement
check_placement -verbose

# Crowding Metal2 slows detailed routing, so it gets the largest reduction. At four lanes Metal3
# keeps 10% more of its tracks: the repair stopped on two global cells one horizontal track over
# beside lane 0's line-delay pins (runs/032).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [expr {[info exists ::env(GRT_METAL3_ADJUSTMENT)] ? $::env(GRT_METAL3_ADJUSTMENT) : 0.5}]
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# At four lanes the repair's reroutes may leave a global cell over until the final route of the
# stage: one cell with no horizontal track beside lane 0's line delay 2 took a net during repair_design
# and stopped it (runs/032). The stage's last route must still end without overflow.
set allow_congestion [expr {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_iterations 100 -verbose {*}$allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes' parasitics, which read setup about 0.6 ns worse than the placement
# estimate. Slew and capacitance with the test controls free, then setup; hold waits for the
# extracted parasitics of the ECO stage. With GRT_REPAIR_INCREMENTAL at 0 the repaired nets are
# routed once after both repairs, instead of after each change: at four lanes the per-change
# reroute of repair_design ran three times as long as at three lanes and stopped on two global
# cells one track over (runs/032).
set incremental [expr {![info exists ::env(GRT_REPAIR_INCREMENTAL)] || $::env(GRT_REPAIR_INCREMENTAL)}]
if {$incremental} { global_route -start_incremental }
set macro_port_select [get_pins {g_lane[*].u_lane/u_bist/bist_en*/Q}]
unset_case_analysis $macro_port_select
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
read_sdc $::env(FLOW_SDC)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
if {!$incremental} { global_route -start_incremental }
detailed_placement
global_connect
file delete $reports/5_1_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
# The router writes the report only where overflow is left
if {[file exists $reports/5_1_congestion_repair.rpt]} {
  utl::error FLW 40 "global route ends with overflow, see $reports/5_1_congestion_repair.rpt"
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Antennas: diodes by the router's own check, then the rule's count again
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

save_stage 5_1_grt
