# Detailed placement with design and timing repair at the slow corner

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/3_2_scan_stitch.odb
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Repair in the operating mode. With scan_en free, its clk-timed input delay would reach the
# pclk and tck flops as false paths at mismatched periods; shift paths are relaxed at 40 ns and
# get their hold repair once the tree is built.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# repair_design leaves nets under case analysis alone: scan_en must get its buffer tree too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

save_stage 3_place
