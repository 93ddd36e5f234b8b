# Timing of one mode on a stage's database: setup at the slow corner, hold at the fast corner

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(TIMING_ODB)
set mode $::env(MODE)
read_sdc $::env(ACR_ROOT)/constraints/$mode.sdc
estimate_parasitics -placement

set reports $::stage_dir/reports
file mkdir $reports
set stem $reports/[file rootname [file tail $::env(TIMING_ODB)]]_$mode

check_setup -verbose > $stem.check_setup.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $stem.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $stem.hold.txt

# Setup paths within 0.1 ns of failing, by unit: the instance path of the endpoint's register
set rows {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0.1 -sort_by_slack] {
  set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  set clock_pin [lsearch -glob $pins */CLK]
  set start [lindex $pins [expr {$clock_pin < 0 ? 0 : $clock_pin + 1}]]
  set end [get_full_name [$path_end pin]]
  set cells [expr {([llength $pins] - max(0, $clock_pin) - 2) / 2}]
  set unit [regsub {/[^/]*/[^/]*$} $end {}]
  lappend rows [list [format %.3f [sta::time_sta_ui [$path_end slack]]] $cells $unit $start $end]
}
set units [open $stem.units.txt w]
puts $units "# slack_ns cells unit start end"
foreach row $rows { puts $units [join $row "  "] }
close $units

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set failing 0
foreach row $rows {
  if {[lindex $row 0] < 0} { incr failing }
}
set summary [format "%s setup_wns_ns %.3f setup_tns_ns %.2f hold_wns_ns %.3f failing_endpoints %d" \
  $mode [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] $failing]
puts $summary
set out [open $stem.summary.txt w]
puts $out $summary
close $out
