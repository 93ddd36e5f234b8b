# Floorplan: die, rows, tracks, SRAM column and pins

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(SYNTH_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Area at the floorplan: cells, their scan growth, fanout buffers and the SRAMs
set family $::env(SCAN_CELL_FAMILY)
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regsub {^sg13g2_dfrbp} $name $family twin]} {
    set twin_master [$db findMaster $twin]
    set growth [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu - $area}]
    set scan_growth [expr {$scan_growth + $growth}]
    incr flop_count
  }
}

# Placement buffers every net above the Liberty fanout limit of 8, about one buffer for each
# seven loads over the limit. Clock nets are left to the tree; scan_en gets every flop's SCE.
set fanout_buffers 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
  set loads [expr {$loads + [llength [$net getBTerms]] + ($net eq $scan_enable ? $flop_count : 0)}]
  if {$loads <= 8} continue
  set clock_loads [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}}}]
  if {1 in $clock_loads} continue
  incr fanout_buffers [expr {($loads - 8 + 6) / 7}]
}
set buffer_master [$db findMaster sg13g2_buf_2]
set buffer_area [expr {$fanout_buffers * [$buffer_master getWidth] * [$buffer_master getHeight] / $dbu / $dbu}]

set lanes [expr {[llength $macros] / 4}]
foreach inst $macros {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/(u_ld[12]_(even|odd))/u_macro$} [$inst getName] -> lane bank]} {
    set sram($lane,$bank) $inst
  }
}
if {$lanes != $::env(LANES)} {
  utl::error FLW 1 "netlist has [llength $macros] SRAMs, expected 4 x $::env(LANES)"
}

# Die 1.4:1 taller than wide, core inset by one margin all round. The floorplan snaps rows to
# whole rows from the die origin, so the margin is a multiple of 30.24 um (whole sites and
# whole rows); the core width is whole sites and the height whole rows.
set site_width 0.48
set row_height 3.78
set grid 30.24
set util_target [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(DIE_ASPECT)
set used [expr {$cell_area + $scan_growth + $buffer_area + $macro_area}]

# A variant whose trial placement has been measured is sized from the placed area instead, since
# placement inserts more buffers than the estimate allows for
if {[info exists ::env(PLACED_AREA_UM2)] && $::env(PLACED_AREA_UM2) ne ""} {
  set used $::env(PLACED_AREA_UM2)
}
set core_target [expr {$used / $util_target}]
set margin [expr {round($::env(CORE_MARGIN_TARGET) / $grid) * $grid}]
set width_guess [expr {(-0.8 * $margin + sqrt(0.64 * $margin * $margin + 5.6 * $core_target)) / 2.8}]

set best {}
for {set step -60} {$step <= 60} {incr step} {
  set core_width [expr {(round($width_guess / $site_width) + $step) * $site_width}]
  set core_height [expr {round(($aspect * ($core_width + 2 * $margin) - 2 * $margin) / $row_height) * $row_height}]
  set util [expr {$used / ($core_width * $core_height)}]
  if {abs($util - $util_target) > 0.0025} continue
  set error [expr {abs(($core_height + 2 * $margin) / ($core_width + 2 * $margin) - $aspect)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $core_width $core_height $util]
  }
}
if {$best eq ""} {
  utl::error FLW 2 "no core size within 0.25 points of the utilization target"
}
lassign $best aspect_error core_width core_height util
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# SRAM column geometry
set sram_width 416.64
set sram_height 191.34
set pair_gap $::env(SRAM_PAIR_GAP)
set row_gap $::env(LANE_ROW_GAP)
set channel [expr {($core_height - $row_gap * ($lanes - 1) - $lanes * 2 * $sram_height) / $lanes}]
if {$channel < $::env(MIN_CHANNEL)} {
  utl::error FLW 3 [format "lane channel %.1f um is below the %s um minimum" $channel $::env(MIN_CHANNEL)]
}

puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, %d fanout buffers %.0f um2, SRAMs %.0f um2" \
  $cell_area $scan_growth $fanout_buffers $buffer_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, margin %.2f um" \
  $die_width $die_height $core_width $core_height $margin]
puts [format "floorplan: utilization %.2f%%, aspect %.5f, channel %.2f um" [expr {$util * 100}] \
  [expr {$die_height / $die_width}] $channel]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# SRAMs: line delay 1 in the top row of each lane (R0, pins down), line delay 2 in the bottom
# row (MX, pins up), even macros on the west. Both rows face the lane's channel, where the comb
# reads both neighbours of a tap in one cycle and copies the line delay 1 read into line delay 2.
set core_top [expr {$margin + $core_height}]
set west_column [expr {round(($margin + $core_width - 2 * $sram_width - $pair_gap) * 100) / 100.0}]
set east_column [expr {round(($west_column + $sram_width + $pair_gap) * 100) / 100.0}]
set lane_pitch [expr {2 * $sram_height + $channel + $row_gap}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_top [expr {$core_top - $lane * $lane_pitch}]
  set top_row [expr {round(($lane_top - $sram_height) * 100) / 100.0}]
  set bottom_row [expr {round(($lane_top - 2 * $sram_height - $channel) * 100) / 100.0}]
  set placements [list \
    u_ld1_even $west_column $top_row R0 \
    u_ld1_odd $east_column $top_row R0 \
    u_ld2_even $west_column $bottom_row MX \
    u_ld2_odd $east_column $bottom_row MX]
  foreach {bank x y orient} $placements {
    if {![info exists sram($lane,$bank)]} {
      utl::error FLW 4 "SRAM $bank of lane $lane not found"
    }
    set inst $sram($lane,$bank)
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  set channel_low($lane) [expr {$bottom_row + $sram_height}]
  set channel_high($lane) $top_row
  set lane_low($lane) $bottom_row
  set lane_high($lane) $lane_top
}

# Halos: no rows within 10 um of an SRAM
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Pins. Front end on the west at its lane, equalizer on the east at its lane's channel, the
# rest on the north over the shared logic, with clk at the middle of the edge.
proc bus_bits {port width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$port\[$bit\]" }
  return $bits
}

proc place_column {pins layer x centre pitch size} {
  set count [llength $pins]
  set y [expr {round(($centre + ($count - 1) * $pitch / 2.0) / 0.42) * 0.42}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

set side_pitch 2.52
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west [list "fe_valid\[$lane\]"]
  set east [list "eq_valid\[$lane\]"]
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend west "fe_i\[$bit\]" "fe_q\[$bit\]"
    lappend east "eq_i\[$bit\]" "eq_q\[$bit\]"
  }
  place_column $west Metal3 0 [expr {($lane_low($lane) + $lane_high($lane)) / 2}] $side_pitch {1.0 0.3}
  place_column $east Metal3 $die_width [expr {($channel_low($lane) + $channel_high($lane)) / 2}] \
    $side_pitch {1.0 0.3}
}

set north {}
foreach port {apb_paddr apb_pwdata apb_prdata} width {12 32 32} {
  lappend north {*}[bus_bits $port $width]
}
lappend north apb_psel apb_penable apb_pwrite apb_pready apb_pslverr pclk preset_n
lappend north tck trst_n tap_tms tap_tdi tap_tdo rst_n scan_en scan_mode
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {round(($margin + 20) / 0.48) * 0.48}]
set north_pitch [expr {min(3.36, floor(($west_column - 20 - $x) / [llength $north] / 0.48) * 0.48)}]
if {$north_pitch < 0.96} {
  utl::error FLW 5 "north pins do not fit west of the SRAM column"
}
foreach pin $north {
  place_pin -pin_name $pin -layer Metal4 -location [list $x $die_height] -pin_size {0.3 1.0} \
    -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}
place_pin -pin_name clk -layer Metal4 \
  -location [list [expr {round($die_width / 2 / 0.48) * 0.48}] $die_height] -pin_size {0.3 1.0} \
  -force_to_die_boundary

# Unplaced pins would be left to the IO placer: there must be none
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 6 "pin [$bterm getName] has no place"
  }
}

save_stage 2_1_floorplan
