# Global placement

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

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

# Timing-driven placement stays off: its buffer removal and sizing would run before the scan
# chains exist.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_design_area

save_stage 3_1_global_place
