# Shared set-up of the own OpenROAD stages

set platform_dir $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(ADDITIONAL_SLOW_LIBS)
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(ADDITIONAL_FAST_LIBS)

proc open_stage {path} {
  read_db $path
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
}
