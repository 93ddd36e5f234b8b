# Timing ECO on the routed database with extracted parasitics

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/5_3_fill.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]
set reports $::stage_dir/reports
file mkdir $reports

proc report_stage {title} {
  puts "$title"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

# Parasitics from the extraction stage's own session, since extraction here would drop the
# router's patches from the database that this stage writes
read_spef -corner slow $::stage_dir/5_3_fill_slow.spef
read_spef -corner fast $::stage_dir/5_3_fill_fast.spef
report_stage "routed, extracted"

# Hold is judged with both SRAM ports timed and the scan enable free, as in the tree's repair
proc free_test_controls {} {
  unset_case_analysis [get_pins {g_lane[*].u_lane/u_bist/bist_en*/Q}]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
}
# The hand-off SDC of each corner counts the port budgets from the register nearest that
# corner's mean clock arrival, while this session's SDC takes the one nearest the mean at both
# corners. In run 022 the two stood 0.089 ns apart at the fast corner, and the views read hold
# -0.017 ns on lane 1's eq_* outputs where the flow read +0.072 ns. The output ports' hold is
# therefore repaired with PORT_HOLD_MARGIN more, which costs nothing against their setup budgets.
proc port_hold_margin {} {
  set margin [expr {-$::env(PORT_HOLD_MARGIN)}]
  set_output_delay {*}[at_mean_arrival clk] -min $margin [get_ports {eq_valid* eq_i* eq_q*}]
  set_output_delay {*}[at_mean_arrival pclk] -min $margin \
    [get_ports {apb_prdata* apb_pready apb_pslverr}]
  set_output_delay {*}[at_mean_arrival tck] -min $margin [get_ports tap_tdo]
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
free_test_controls
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
port_hold_margin
set port_hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
read_sdc $::env(FLOW_SDC)
puts [format "eco: setup %.3f ns, hold %.3f ns, hold with the ports' %.2f ns margin %.3f ns" \
  $setup_slack $hold_slack $::env(PORT_HOLD_MARGIN) $port_hold_slack]

# ECO_REPAIR = 0 writes the routed database as it is, for a sign-off run that shows every miss
if {$::env(ECO_REPAIR) && ($setup_slack < $::env(SETUP_SLACK_MARGIN) || $port_hold_slack < 0.0)} {
  # Fill and decap are taken out so that the hold buffers find room beside the SRAM pins;
  # decap goes back in before the router runs
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]] || [string match DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }

  # Cells in place stay where they are: only the cells that the repair adds or resizes move
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental

  # Slew and capacitance first, with the test controls free, since repair leaves the nets under
  # case analysis alone (A_BIST_EN behind the BIST engine's enable flops)
  free_test_controls
  repair_design -slew_margin 10 -cap_margin 10
  read_sdc $::env(FLOW_SDC)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal
  free_test_controls
  port_hold_margin
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 -skip_buffer_removal
  repair_design -slew_margin 10 -cap_margin 10
  read_sdc $::env(FLOW_SDC)

  # Resized cells are free to move as well, or they overlap their locked neighbours
  foreach inst $fixed {
    if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  check_placement -verbose
  filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] && [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  global_connect

  # Nets on new or resized cells lose their wires and are routed again
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "eco: $touched nets rerouted"
  global_route -end_incremental -allow_congestion
  detailed_route \
    -output_drc $reports/6_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

  # New wires on the scan inputs broke antenna rules in run 012: diodes and the router again
  set round 0
  while {[check_antennas] > 0 && $round < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    global_connect
    detailed_route \
      -output_drc $reports/6_eco_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
    incr round
  }
}

save_stage 6_1_eco
