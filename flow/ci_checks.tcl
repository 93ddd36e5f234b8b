# CI checks on a stage's database; any failure ends the run with exit status 1

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

# An SDC query that matches nothing is an error, not a warning
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::ci_$query
  proc ::$query {args} [format {
    set found [::ci_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
set mode $::env(MODE)
set sdc $::env(CHECK_SDC_DIR)/$mode.sdc
if {[catch {read_sdc $sdc} error]} {
  fail "$sdc: $error"
} else {
  # Unconstrained endpoints, unclocked registers, missing port delays, loops
  set report $::stage_dir/reports/check_setup_$mode.txt
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $report
  if {[file size $report]} {
    fail "$mode: check_setup reports problems, see $report"
    puts [exec head -20 $report]
  } else {
    puts "ok    $mode constraints read, every endpoint constrained"
  }
}

# Macros: fixed, inside the core, on the manufacturing grid, no overlap, no rows beneath
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} { fail "$name is outside the core" }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] \
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] \
        && [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
      fail "$name lies on row [$row getName]"
      break
    }
  }
}
puts "ok    [llength $macros] macros checked"

# Supplies: every supply pin on its net, every supply shape connected to the pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 5} { puts "      [$inst getName]/[[$iterm getMTerm] getName] not on a $type net" }
    }
  }
}
if {$open_pins} { fail "$open_pins supply pins unconnected" }
foreach net {VDD VSS} {
  set report $::stage_dir/reports/power_grid_$net.txt
  file mkdir [file dirname $report]
  file delete $report
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report} error] || ([file exists $report] && [file size $report])} {
    fail "$net grid is not connected ($error, see $report)"
  }
}
puts "ok    supply connections checked"

puts [expr {$failures ? "ci checks: $failures failed" : "ci checks: all passed"}]
exit [expr {$failures ? 1 : 0}]
