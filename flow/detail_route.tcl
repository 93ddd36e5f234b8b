# Decap and detailed route

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/5_1_grt.odb

set reports $::stage_dir/reports
file mkdir $reports

# Decap goes in before the router, which then keeps Metal1 clear of it (M1.b). Every gap
# wide enough for the smallest one gets one. The filler placer must close every gap, so the
# narrow fill cells go in with the decap and are taken out again for the fill stage.
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]] && [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1

# Diodes on what the routed wires still break, each round followed by the router
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  incr round
}
check_antennas -report_file $reports/5_2_antennas.rpt

save_stage 5_2_route
