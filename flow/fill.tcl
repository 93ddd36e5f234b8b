# Filler cells in what the decap left

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/5_2_route.odb

filler_placement -prefix FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_3_fill
