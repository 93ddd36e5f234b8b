# Hand-off SDC read back alone in OpenSTA, against the flow's own figures for its mode and corner

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views/acr_top_${mode}_$corner.sdc"}]
set platform_dir $::env(PLATFORM_DIR)

switch $corner {
  slow { set libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] }
  fast { set libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)] }
  typ  { set libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(ADDITIONAL_TYP_LIBS)] }
}
foreach lib $libs { read_liberty $lib }
read_verilog $views/acr_top.v
link_design acr_top
read_sdc $sdc
read_spef $views/acr_top_$corner.spef

# Flow's figures
set in [open $views/logs/timing_${mode}_$corner.txt]
set line [string trim [read $in]]
close $in
if {![regexp {^(\S+) (\S+) setup_ns (\S+) hold_ns (\S+)$} $line -> flow_mode flow_corner flow_setup flow_hold]
    || $flow_mode ne $mode || $flow_corner ne $corner} {
  puts "FAIL  unreadable figures: $line"
  exit 1
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failed 0
foreach check {setup hold} value [list $setup $hold] flow [list $flow_setup $flow_hold] {
  # Within 1 ps, with room for the flow's figures being rounded to 0.1 ps
  set status [expr {abs($value - $flow) <= 0.0011 ? "ok  " : "FAIL"}]
  if {$status eq "FAIL"} { set failed 1 }
  puts [format "%s  %s %s %s %.4f ns, flow %.4f ns ([file tail $sdc])" $status $mode $corner $check $value $flow]

  # A chip team times the block with this SDC, so a miss in it fails even where the flow agrees
  if {$value < 0.0} {
    set failed 1
    puts [format "FAIL  %s %s %s %.4f ns is negative in the view SDC ([file tail $sdc])" $mode $corner $check $value]
  }
}
exit $failed
