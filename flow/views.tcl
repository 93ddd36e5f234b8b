# Hand-off views of the final database for one corner (VIEW_CORNER). Each corner is written in a
# session of its own, since with several corners loaded the fast model takes the slow corner's
# clock-to-output and hides hold misses at the top.

set corner $::env(VIEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set views $::env(STAGE_DIR)/views
file mkdir $views

switch $corner {
  slow { set libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] }
  fast { set libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)] }
  typ  { set libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(ADDITIONAL_TYP_LIBS)] }
}
foreach lib $libs { read_liberty $lib }
read_db $::env(STAGE_DIR)/final.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Parasitics of the routed wires, at 1.12 and 0.88 times the rules' capacitance for the slow and
# fast corners, read back since the timer does not see the extraction itself
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $views/acr_top_$corner.spef
read_spef $views/acr_top_$corner.spef

# Timing model
write_timing_model -library_name acr_top_$corner $views/acr_top_$corner.lib

# Corner-free views, written once with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/acr_top.lef
  write_verilog $views/acr_top.v
  write_sdc -no_timestamp $views/acr_top.sdc
}
