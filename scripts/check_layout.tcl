# Layout targets of gmunden-acr that only the routed and filled database completes: spares, decap, signal layers.
# Run by 'make check-layout' after the floorplan check on the same database.

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc list_some {lines} {
  foreach line [lrange $lines 0 9] { puts "      $line" }
  if {[llength $lines] > 10} { puts "      and [expr {[llength $lines] - 10}] more" }
}

# Targets
set spare_share_min 2.0
set group_pitch 150.0
set decap_master sg13g2_decap_4
set signal_layers {Metal2 Metal3 Metal4 Metal5}

if {[catch {read_db $::env(CHECK_ODB)} error]} {
  puts "FAIL  database $::env(CHECK_ODB) can't be read: $error"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc um2 {value} { return [expr {double($value) / $::dbu / $::dbu}] }

# Cell classes
set area [dict create cells 0 spares 0 decap 0 fill 0]
set count [dict create cells 0 spares 0 decap 0 fill 0]
set groups {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_} $name -> group]} {
    set class spares
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x1 y1 x2 y2
      dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } elseif {[string match DECAP_* $name]} {
    set class decap
  } elseif {[string match FILLER_* $name]} {
    set class fill
  } else {
    set class cells
  }
  if {![$inst isPlaced]} { incr unplaced }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [um2 [expr {[$master getWidth] * [$master getHeight]}]]}]
}
puts [format "      %d cells of %.0f um2, %d spare cells of %.0f um2, %d decap cells of %.0f um2, %d fill cells of %.0f um2" \
  [dict get $count cells] [dict get $area cells] [dict get $count spares] [dict get $area spares] \
  [dict get $count decap] [dict get $area decap] [dict get $count fill] [dict get $area fill]]
check [expr {$unplaced == 0}] "every cell placed ($unplaced unplaced)"

# Spare coverage: spare cells, ties included, against the other cells without decap and fill
set spare_share [expr {100.0 * [dict get $area spares] / max(1.0, [dict get $area cells])}]
check [expr {$spare_share >= $spare_share_min}] [format "spare cells %.2f%% of the cell area in %d groups, at least %.0f%%" \
  $spare_share [dict size $groups] $spare_share_min]

# Spare spacing: each group has another within the pitch, centre to centre
set pitch [expr {$group_pitch * $dbu}]
set lonely {}
set widest 0.0
dict for {group box} $groups {
  lassign $box x1 y1 x2 y2
  set nearest Inf
  dict for {other other_box} $groups {
    if {$other == $group} continue
    lassign $other_box u1 v1 u2 v2
    set distance [expr {hypot(($u1 + $u2 - $x1 - $x2) / 2.0, ($v1 + $v2 - $y1 - $y2) / 2.0)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  set widest [expr {max($widest, $nearest)}]
  if {$nearest > $pitch} {
    lappend lonely [format "group %d at (%.1f, %.1f) um, nearest %.1f um" $group [um $x1] [um $y1] [um $nearest]]
  }
}
check [expr {[dict size $groups] > 1 && [llength $lonely] == 0}] \
  [format "every spare group has a neighbour within %.0f um (largest gap %.1f um)" $group_pitch [um $widest]]
list_some $lonely

# Spare ties: every input of a spare cell on a tie cell of its own group, at most eight pins a tie.
# After an ECO, the spares that it joined (CHECK_JOINED, one name a line) are left out.
set joined {}
if {[info exists ::env(CHECK_JOINED)] && $::env(CHECK_JOINED) ne ""} {
  set handle [open $::env(CHECK_JOINED)]
  foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match "#*" $line]} { lappend joined $line }
  }
  close $handle
  if {[llength $joined] == 0} { check 0 "CHECK_JOINED lists no spare" }
  puts "info  [llength $joined] spares joined by the ECO are left out of the tie check"
}
set untied {}
set tied 0
set tie_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  if {[lsearch -exact $joined [$inst getName]] >= 0} continue
  set master [$inst getMaster]
  if {[string match sg13g2_tie* [$master getName]]} {
    incr tie_cells
    set loads [expr {[llength [[[$inst findITerm L_LO] getNet] getITerms]] - 1}]
    if {$loads > 8} { lappend untied "[$inst getName] drives $loads pins" }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]
        || ![string match spare_${group}_tie_* [[$driver getInst] getName]]} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      incr tied
    }
  }
}
check [expr {$tied > 0 && [llength $untied] == 0}] \
  [format "every spare input on a tie cell of its group (%d inputs on %d ties, %d not)" $tied $tie_cells [llength $untied]]
list_some $untied

# Spare reach: every point of every row lies within the pitch of some group's cells. On each
# row a group covers the stretch where its box, grown by the distance, spans the row's full height.
proc beyond_reach {reach} {
  set uncovered {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    set spans {}
    dict for {group box} $::groups {
      lassign $box x1 y1 x2 y2
      set rise [expr {max(0, max($y1 - [$row_box yMin], [$row_box yMax] - $y2))}]
      if {$rise > $reach} continue
      set side [expr {round(sqrt($reach * $reach - $rise * $rise))}]
      lappend spans [list [expr {$x1 - $side}] [expr {$x2 + $side}]]
    }
    set edge [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $edge} {
        lappend uncovered [list $edge [$row_box yMin] [expr {min($low, [$row_box xMax])}]]
      }
      set edge [expr {max($edge, $high)}]
      if {$edge >= [$row_box xMax]} break
    }
    if {$edge < [$row_box xMax]} {
      lappend uncovered [list $edge [$row_box yMin] [$row_box xMax]]
    }
  }
  return [lsearch -all -inline -not -regexp $uncovered {^(\d+) \d+ \1$}]
}

# The farthest row point, to 1 um
set near 0.0
set far [expr {4.0 * $pitch}]
while {$far - $near > $dbu} {
  set middle [expr {($near + $far) / 2}]
  if {[llength [beyond_reach $middle]]} { set near $middle } else { set far $middle }
}
set uncovered [beyond_reach $pitch]
set uncovered_length 0
foreach piece $uncovered {
  lassign $piece x1 y x2
  incr uncovered_length [expr {$x2 - $x1}]
}
check [expr {[dict size $groups] > 0 && [llength $uncovered] == 0}] \
  [format "every row point within %.0f um of a spare group (farthest %.0f um, %.1f um of row beyond)" \
    $group_pitch [um $far] [um $uncovered_length]]
list_some [lmap piece $uncovered {lassign $piece x1 y x2; format "row at y = %.2f um, x = %.2f to %.2f um" [um $y] [um $x1] [um $x2]}]

# Decap: after fill, no run of fill cells or empty sites along a row is as wide as the
# smallest decap cell
set decap_width [[[ord::get_db] findMaster $decap_master] getWidth]
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match FILLER_* [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
set gap_widest 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set edge [$row_box xMin]
  set cells {}
  if {[dict exists $occupied [$row_box yMin]]} { set cells [dict get $occupied [$row_box yMin]] }
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x1 x2
    if {$x2 <= [$row_box xMin] || $x1 >= [$row_box xMax]} continue
    if {$x1 - $edge >= $decap_width} { lappend gaps [list $edge [$row_box yMin] [expr {$x1 - $edge}]] }
    set gap_widest [expr {max($gap_widest, $x1 - $edge)}]
    set edge [expr {max($edge, $x2)}]
  }
  set tail [expr {[$row_box xMax] - $edge}]
  if {$tail >= $decap_width} { lappend gaps [list $edge [$row_box yMin] $tail] }
  set gap_widest [expr {max($gap_widest, $tail)}]
}
check [expr {[llength $gaps] == 0 && [dict get $count decap] > 0}] \
  [format "no run of fill or empty sites as wide as %s (%.2f um), widest %.2f um, %d found" \
    $decap_master [um $decap_width] [um $gap_widest] [llength $gaps]]
list_some [lmap gap $gaps {lassign $gap x y width; format "at (%.2f, %.2f) um, %.2f um wide" [um $x] [um $y] [um $width]}]

# Signal wires: length on each layer, paths, patches and vias followed to the end of each net
set decoder [odb::dbWireDecoder]
set length {}
set stray {}
set routed 0
set unrouted 0
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    continue
  }
  incr routed
  set layer ""
  set last ""
  set net_layers {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_ops} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in $point_ops} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lassign $last x1 y1
        lassign $point x2 y2
        dict incr length $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        lappend net_layers $layer
      }
      set last $point
    } elseif {$op in $via_ops} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend net_layers [[$decoder getLayer] getName]
    }
  }
  foreach layer [lsort -unique $net_layers] {
    if {$layer ni $signal_layers} { lappend stray "[$net getName] on $layer" }
  }
}
set layer_lengths [lmap {layer value} [lsort -stride 2 -index 0 $length] {format "%s %.0f um" $layer [um $value]}]
puts "      signal wire length: [join $layer_lengths {, }]"
check [expr {$routed > 0 && $unrouted == 0}] "every signal net with two or more pins routed ($routed routed, $unrouted not)"
check [expr {[llength $stray] == 0}] "signal wires on [join $signal_layers {, }] only ([llength $stray] nets elsewhere)"
list_some $stray

puts [expr {$failures ? "check_layout: $failures failed" : "check_layout: all passed"}]
exit [expr {$failures ? 1 : 0}]
