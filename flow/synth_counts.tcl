# Cell and flop counts of the synthesized netlist, for the choice of LANES and SCAN_CHAINS

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(SYNTH_ODB)
read_sdc $::env(ACR_ROOT)/constraints/func.sdc

set block [ord::get_db_block]
set lanes $::env(LANES)

proc count_cells {block} {
  set total 0
  set buffers 0
  set ties 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr total
    set name [$master getName]
    if {[string match sg13g2_buf_* $name]} { incr buffers }
    if {[string match sg13g2_tie* $name]} { incr ties }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return [list $total $buffers $ties $area]
}

lassign [count_cells $block] cells_synth buffers_synth ties_synth area_synth

# ABC buffers out, as in the floorplan stage
remove_buffers
lassign [count_cells $block] cells buffers ties area

set out [open $::env(STAGE_DIR)/synth_counts.txt w]
puts $out "lanes $lanes"
puts $out "cells_with_buffers $cells_synth"
puts $out "buffers $buffers_synth"
puts $out "cells_without_buffers $cells"
puts $out "logic_cells [expr {$cells - $ties}]"
puts $out [format "cell_area_um2 %.1f" $area]
puts $out [format "cell_area_with_buffers_um2 %.1f" $area_synth]

# Flops by lane and by clock domain
set total_flops 0
foreach clock {clk pclk tck} {
  set shared 0
  for {set lane 0} {$lane < $lanes} {incr lane} { set per_lane($lane) 0 }
  foreach reg [all_registers -clock $clock -edge_triggered -cells] {
    if {[get_property $reg ref_name] eq $::env(SRAM_NAME)} continue
    set name [get_full_name $reg]
    incr total_flops
    if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
      incr per_lane($lane)
    } else {
      incr shared
    }
  }
  puts $out "flops_shared_$clock $shared"
  if {$clock eq "clk"} {
    for {set lane 0} {$lane < $lanes} {incr lane} { puts $out "flops_lane${lane} $per_lane($lane)" }
  }
}
puts $out "flops_total $total_flops"
set gates [llength [get_cells -hier -filter "ref_name == $::env(CLOCK_GATE_CELL)"]]
puts $out "clock_gates $gates"
close $out
puts [exec cat $::env(STAGE_DIR)/synth_counts.txt]
