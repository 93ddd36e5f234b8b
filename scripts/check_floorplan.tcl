# Floorplan targets of gmunden-acr, checked on a placed or later database and the flow settings.
# Run by 'make check-floorplan'; prints one line a check and exits 1 if any fails.

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    check 0 "setting $name is missing"
    return ""
  }
  return $::env($name)
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Targets of the specification
set util_target 53.0
set aspect_target 1.4
set halo_target 10.0
set row_gap_target 20.0
set channel_minimum 150.0
set chain_limit 300
set sram_width 416.64
set sram_height 191.34

# Gap between the two SRAMs of a row, for the kit's M1.b and NW.b across their shared edge, and
# NBL.c (3.2 um) between the macros' nBuLay as the sign-off's DRC sees them
set pair_gap_target 3.36

# Settings
proc check_setting {name condition wanted} {
  set value [setting $name]
  check [expr "{$value} $condition"] "$name = $value, wanted $wanted"
}
check_setting CORE_UTILIZATION_TARGET "== $util_target" "$util_target%"
check_setting DIE_ASPECT "== $aspect_target" $aspect_target
check_setting MACRO_HALO "== $halo_target" "$halo_target um"
check_setting LANE_ROW_GAP "== $row_gap_target" "$row_gap_target um"
check_setting SRAM_PAIR_GAP "== $pair_gap_target" "$pair_gap_target um"
check_setting MIN_CHANNEL ">= $channel_minimum" "at least $channel_minimum um"
check_setting SCAN_MAX_LENGTH "<= $chain_limit" "at most $chain_limit"
check_setting MIN_ROUTING_LAYER "eq {Metal2}" Metal2
check_setting MAX_ROUTING_LAYER "eq {Metal5}" "Metal5 (signals on Metal1 to Metal5)"

if {[catch {read_db $::env(CHECK_ODB)} error]} {
  puts "FAIL  database $::env(CHECK_ODB) can't be read: $error"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
check [expr {abs($aspect / $aspect_target - 1) <= 0.001}] \
  [format "die aspect %.5f (%.2f x %.2f um) within 0.1%% of %.1f" $aspect $die_width $die_height $aspect_target]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
  [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
check [expr {[llength [lsort -unique $margins]] == 1}] \
  "core margins equal on every side ([join [lmap m $margins {um $m}] {, }] um)"

# Utilization: cells without fill and decap, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match {sg13g2_fill_*} [$master getName]] && ![string match {sg13g2_decap_*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {100 * ($cell_area + $macro_area) / $core_area}]
# The target holds for the placed design. On a later database the tree, reset tree, spares, diodes
# and repair have added to it, so the figure is only reported there.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
  puts [format "info  utilization %.2f%% on the final database (the %.0f%% target is checked on the placed one)" \
    $util $util_target]
} else {
  check [near $util $util_target 1.0] [format "utilization %.2f%% within a point of %.0f%%" $util $util_target]
}

# SRAM column: two macros and their gap wide at the east edge of the core, lanes north to south
set lanes [expr {[llength $macros] / 4}]
check [expr {$lanes * 4 == [llength $macros] && $lanes == [setting LANES]}] \
  "[llength $macros] SRAMs, four for each of [setting LANES] lanes"
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/u_(ld[12])_(even|odd)/u_macro$} $name -> lane delay bank]} {
    check 0 "SRAM $name is not a lane's line-delay macro"
    continue
  }
  set sram($lane,$delay,$bank) $inst
}
set column_right [$core xMax]
set column_left [expr {$column_right - round((2 * $sram_width + $pair_gap_target) * $dbu)}]
set column_odd [expr {$column_left + round(($sram_width + $pair_gap_target) * $dbu)}]
set previous_bottom ""
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach delay {ld1 ld2} orient {R0 MX} row {top bottom} {
    foreach bank {even odd} x [list $column_left $column_odd] {
      if {![info exists sram($lane,$delay,$bank)]} {
        check 0 "lane $lane has no u_${delay}_$bank"
        continue
      }
      set inst $sram($lane,$delay,$bank)
      set box [$inst getBBox]
      check [expr {[$inst getOrient] eq $orient}] \
        "macro orientation of lane $lane ${delay}_$bank is [$inst getOrient], $row row wants $orient"
      check [expr {[$box xMin] == $x}] "lane $lane ${delay}_$bank in the east column, [expr {$bank eq "even" ? "west" : "east"}] half"
      check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "lane $lane ${delay}_$bank is fixed"
      set edge($lane,$delay,$bank) $box
    }
  }
  foreach delay {ld1 ld2} row {top bottom} {
    if {![info exists edge($lane,$delay,even)] || ![info exists edge($lane,$delay,odd)]} continue
    set gap [um [expr {[$edge($lane,$delay,odd) xMin] - [$edge($lane,$delay,even) xMax]}]]
    check [near $gap $pair_gap_target 0.001] \
      [format "lane %d %s row: the even and odd macro %.2f um apart, wanted %.2f" $lane $row $gap $pair_gap_target]
  }
  if {![info exists edge($lane,ld1,even)] || ![info exists edge($lane,ld2,even)]} continue
  set top $edge($lane,ld1,even)
  set bottom $edge($lane,ld2,even)
  check [expr {[$top yMin] == [$edge($lane,ld1,odd) yMin] && [$bottom yMin] == [$edge($lane,ld2,odd) yMin]}] \
    "lane $lane rows are level"
  set channel [um [expr {[$top yMin] - [$bottom yMax]}]]
  set formula [expr {([um [$core dy]] - $row_gap_target * ($lanes - 1) - $lanes * 2 * $sram_height) / $lanes}]
  check [expr {$channel >= $channel_minimum && [near $channel $formula 0.02]}] \
    [format "lane %d channel %.2f um (formula %.2f, at least %.0f)" $lane $channel $formula $channel_minimum]
  if {$lane == 0} {
    check [expr {[$top yMax] == [$core yMax]}] "lane 0 starts at the north edge of the core"
  } else {
    check [near [um [expr {$previous_bottom - [$top yMax]}]] $row_gap_target 0.01] \
      "lanes [expr {$lane - 1}] and $lane back to back, $row_gap_target um apart"
  }
  if {$lane == $lanes - 1} {
    check [expr {[$bottom yMin] == [$core yMin]}] "lane $lane ends at the south edge of the core"
  }
  set previous_bottom [$bottom yMin]
  set lane_band($lane) [list [$bottom yMin] [$top yMax]]
  set channel_band($lane) [list [$bottom yMax] [$top yMin]]
}

# Halos: the halo is set, no row and no cell within it, no macro overlap
set halo [expr {round($halo_target * $dbu)}]
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set inst_halo [$inst getHalo]
  check [expr {$inst_halo ne "NULL" && [$inst_halo xMin] >= $halo && [$inst_halo yMin] >= $halo \
    && [$inst_halo xMax] >= $halo && [$inst_halo yMax] >= $halo}] "[$inst getName] has a $halo_target um halo"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] \
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      check 0 "[$inst getName] overlaps [$other getName]"
    }
  }
}
proc in_keep_out {box keep_outs} {
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [in_keep_out [$inst getBBox] $halo_boxes]} { incr intruders }
}
check [expr {$intruders == 0}] "no cell within a macro halo ($intruders found)"
set rows_in_halo 0
foreach row [$block getRows] {
  if {[in_keep_out [$row getBBox] $halo_boxes]} { incr rows_in_halo }
}
check [expr {$rows_in_halo == 0}] "no row within a macro halo ($rows_in_halo found)"

# Pins: side, layer and place
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set supply($name) $pins
    continue
  }
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side elsewhere
  }
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^fe_(valid|i|q)\[(\d+)\]$} $name -> kind bit]} {
    set lane [expr {$kind eq "valid" ? $bit : $bit / 16}]
    lassign $lane_band($lane) low high
    if {$side ne "west" || $layer ne "Metal3" || $centre_y < $low || $centre_y > $high} {
      lappend misplaced "$name ($side, $layer) should be west on Metal3 at lane $lane"
    }
  } elseif {[regexp {^eq_(valid|i|q)\[(\d+)\]$} $name -> kind bit]} {
    set lane [expr {$kind eq "valid" ? $bit : $bit / 16}]
    lassign $channel_band($lane) low high
    if {$side ne "east" || $layer ne "Metal3" || $centre_y < $low || $centre_y > $high} {
      lappend misplaced "$name ($side, $layer) should be east on Metal3 at lane $lane's channel"
    }
  } elseif {$side ne "north" || $layer ni {Metal2 Metal4}} {
    lappend misplaced "$name ($side, $layer) should be north on Metal2 or Metal4"
  } elseif {$name eq "clk"} {
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {![near $centre_x [expr {$die_width / 2}] 1.0]} {
      lappend misplaced [format "clk at x = %.2f um, not at the middle of the north edge" $centre_x]
    }
  }
}
check [expr {[llength $misplaced] == 0}] "pin sides and layers ([llength $misplaced] misplaced)"
foreach line [lrange $misplaced 0 9] { puts "      $line" }

# Supply pins: six TopMetal1 pins a rail, north and south at 1/6, 1/2 and 5/6 of the width
foreach net {VDD VSS} {
  set places {}
  if {[info exists supply($net)]} {
    foreach pin $supply($net) {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_side [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "inside")}]
        lappend places [list $layer $pin_side [expr {round(6 * $x / $die_width)}] $x]
      }
    }
  }
  set good 0
  foreach place $places {
    lassign $place layer pin_side sixth x
    if {$layer eq "TopMetal1" && $pin_side ne "inside" && $sixth in {1 3 5} && [near $x [expr {$sixth * $die_width / 6}] 10.0]} {
      incr good
    }
  }
  check [expr {[llength $places] == 6 && $good == 6}] "$net has six TopMetal1 pins at 1/6, 1/2 and 5/6, north and south"
}

# Layers: the grid on Metal1 followpins, Metal5 and TopMetal1 (via stacks between), nothing on
# TopMetal2, no signal pin above Metal5
set top_metal2 [$tech findLayer TopMetal2]
set grid_layers {}
set via_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend grid_layers [[$box getTechLayer] getName]
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      set name [$via getName]
      if {![dict exists $via_layers $name]} {
        dict set via_layers $name [lsort -unique [lmap layer_box [$via getBoxes] {[$layer_box getTechLayer] getName}]]
      }
    }
  }
}
dict for {name layers} $via_layers {
  if {"TopMetal2" in $layers} { lappend grid_layers TopMetal2 }
}
set grid_layers [lsort -unique $grid_layers]
set stray_layers [lsearch -all -inline -not -regexp $grid_layers {^(Metal1|Metal5|TopMetal1)$}]
check [expr {[llength $stray_layers] == 0}] "supply wires on Metal1, Metal5 and TopMetal1 only ([join $grid_layers {, }])"
set on_top_metal2 [expr {"TopMetal2" in $grid_layers}]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} { set on_top_metal2 1 }
    }
  }
}

# Signal wires: the layer of every path, via and patch
set routed 0
set nets_above {}
set metal5_level [[$tech findLayer Metal5] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set layers {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers {*}[lmap box [[$decoder getTechVia] getBoxes] {$box getTechLayer}]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend layers {*}[lmap box [[$decoder getVia] getBoxes] {$box getTechLayer}]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      lappend layers [$decoder getLayer]
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $metal5_level} {
      lappend nets_above "[$net getName] on [$layer getName]"
      if {$layer eq $top_metal2} { set on_top_metal2 1 }
    }
  }
}
check [expr {!$on_top_metal2}] "nothing drawn on TopMetal2"
check [expr {[llength $nets_above] == 0}] "no signal wire above Metal5 ($routed nets routed, [llength $nets_above] above)"
foreach line [lrange $nets_above 0 9] { puts "      $line" }

# Scan chains: traced from each scan_in through SCD to its scan_out. Buffers and hold delay
# cells on the way are passed through.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[sinks [[$inst findITerm X] getNet]]
    } else {
      lappend found [list I [[$iterm getMTerm] getName] $iterm]
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list B [$bterm getName] $bterm] }
  return $found
}

proc data_load {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      lappend found {*}[data_load [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return none
    }
  }
  return none
}

set chain_count [llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] {scan_in\[*}]]
set chained 0
# After an ECO, the spare flops that it joined (CHECK_JOINED, one name a line) are scan flops.
# Their names carry no lane, so a chain's lane is taken from its other flops, and each chain
# that holds some is listed.
set joined {}
if {[info exists ::env(CHECK_JOINED)] && $::env(CHECK_JOINED) ne ""} {
  set handle [open $::env(CHECK_JOINED)]
  foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match "#*" $line]} { lappend joined $line }
  }
  close $handle
  if {[llength $joined] == 0} { check 0 "CHECK_JOINED lists no spare" }
}
set listed {}
if {[file exists $::env(CHECK_CHAINS)]} {
  set handle [open $::env(CHECK_CHAINS)]
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || $line eq ""} continue
    dict set listed [lindex $line 0] [split $line]
  }
  close $handle
} else {
  check 0 "chain list $::env(CHECK_CHAINS) is missing"
}
set chain_faults {}
for {set port 0} {$port < $chain_count} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set flops {}
  set end ""
  while {1} {
    set scan_sinks [lsearch -all -inline -regexp [sinks $net] {^(B \{?scan_out|I SCD)}]
    if {[llength $scan_sinks] != 1} {
      lappend chain_faults "chain $port: [llength $scan_sinks] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $scan_sinks 0] kind name object
    if {$kind eq "B"} {
      set end $name
      break
    }
    set inst [$object getInst]
    if {[llength $flops] > 2 * $chain_limit || $inst in $flops} {
      lappend chain_faults "chain $port loops"
      break
    }
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  incr chained [llength $flops]
  if {$end ne "scan_out\[$port\]"} {
    lappend chain_faults "chain $port ends at '$end'"
  }
  if {[llength $flops] > $chain_limit} {
    lappend chain_faults "chain $port has [llength $flops] flops"
  }
  set groups {}
  set clocks {}
  set spares 0
  foreach inst $flops {
    lappend clocks [clock_root $inst]
    if {[lsearch -exact $joined [$inst getName]] >= 0} {
      incr spares
      continue
    }
    lappend groups [expr {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] ? "lane$lane" : "shared"}]
  }
  if {$spares > 0} { puts "info  chain $port holds $spares spare flops joined by the ECO" }
  set groups [lsort -unique $groups]
  set clocks [lsort -unique $clocks]
  if {[llength $groups] != 1 || [llength $clocks] != 1 || $clocks eq "none"} {
    lappend chain_faults "chain $port mixes [join $groups {, }] and clocks [join $clocks {, }]"
  }
  foreach inst $flops next [lrange $flops 1 end] {
    if {![string match */sync_stage1* [$inst getName]]} continue
    if {$next eq ""} {
      lappend chain_faults "chain $port ends on the synchronizer first stage [$inst getName]"
    } elseif {$next ne [data_load [[$inst findITerm Q] getNet]]} {
      lappend chain_faults "chain $port: [$inst getName] is not followed by its second stage"
    }
  }
  if {[dict exists $listed $port]} {
    lassign [dict get $listed $port] - group clock length first last
    if {$length != [llength $flops] || "$group" ne [lindex $groups 0] || $clock ne [lindex $clocks 0] \
        || $first ne [string map {\\ {}} [[lindex $flops 0] getName]]
        || $last ne [string map {\\ {}} [[lindex $flops end] getName]]} {
      lappend chain_faults "chain $port differs from the chain list"
    }
  } else {
    lappend chain_faults "chain $port is not in the chain list"
  }
  lappend lengths [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
      && (![string match spare_* [$inst getName]] || [lsearch -exact $joined [$inst getName]] >= 0)} {
    incr scan_flops
  }
}
check [expr {$chained == $scan_flops}] "every one of $scan_flops scan flops is in a chain ($chained chained)"
check [expr {[llength $chain_faults] == 0}] \
  "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, each in one lane or the shared logic and one clock"
foreach line [lrange $chain_faults 0 9] { puts "      $line" }

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
