# Global routing of the placed database, for its overflow and congestion only; the report file
# is written only where gcells overflow

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/3_place.odb

# Crowding Metal2 slows detailed routing, so it gets the largest reduction
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

file mkdir $::stage_dir/reports
global_route -allow_congestion -verbose \
  -congestion_report_file $::stage_dir/reports/congestion.rpt
