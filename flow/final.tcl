# Fill after the ECO, in a session of its own: the filler placer in the ECO's session still saw
# the sites of the decap it had put back as free. Then the final database, its DEF and netlist.

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/6_1_eco.odb

filler_placement -prefix FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set reports $::stage_dir/reports
check_antennas -report_file $reports/6_final_antennas.rpt
report_design_area

write_db $::stage_dir/final.odb
write_def $::stage_dir/final.def
write_verilog $::stage_dir/final.v
