# Parasitics of a routed database and its timing, in a session that writes no database: the
# extraction drops the router's patches from the wires in memory

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(EXTRACT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The rules are nominal: the slow corner takes 1.12 times their capacitance and the fast corner
# 0.88 times, as sign-off does. Timing reads the written files, since the extraction alone
# leaves the timer with pin capacitances only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_SPEF)_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(EXTRACT_SPEF)_fast.spef
read_spef -corner slow $::env(EXTRACT_SPEF)_slow.spef
read_spef -corner fast $::env(EXTRACT_SPEF)_fast.spef

puts "operation"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Hold with both SRAM ports timed and the scan enable free
unset_case_analysis [get_pins {g_lane[*].u_lane/u_bist/bist_en*/Q}]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
puts "test controls free"
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
