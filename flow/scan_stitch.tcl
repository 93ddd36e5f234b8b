# Scan stitching by placement: chains of at most SCAN_MAX_LENGTH flops, each within one lane or
# the shared logic and within one clock domain, on the scan_in/scan_out ports of the RTL

source $::env(ACR_ROOT)/flow/common.tcl
open_stage $::env(STAGE_DIR)/3_1_global_place.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)
set chain_count [llength [get_ports scan_in*]]

# Flops by lane or shared logic, and clock domain
set flops {}
foreach clock {clk pclk tck} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      set group "lane$lane.$clock"
    } else {
      set group "shared.$clock"
    }
    if {[dict exists $flops $inst]} {
      utl::error FLW 30 "[$inst getName] is clocked by two clocks"
    }
    dict set flops $inst $group
    dict lappend members $group $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $flops $inst]} {
    utl::error FLW 31 "[$inst getName] has no clock"
  }
}

# The flop that a net reaches on its D pin, through buffers and inverters
proc data_load {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend found {*}[data_load [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

# The first stage of each synchronizer (sync_stage1 in acr_sync and acr_reset_sync) is followed
# in its chain by the flop it feeds, so that it still feeds nothing but its second stage.
set follower {}
dict for {inst group} $flops {
  if {![string match */sync_stage1* [$inst getName]]} continue
  set next [data_load [[$inst findITerm Q] getNet]]
  if {[llength $next] != 1 || [dict get $flops $next] ne $group} {
    utl::error FLW 35 "[$inst getName] does not feed one flop of its own group"
  }
  dict set follower $inst $next
}
set followed [dict values $follower]

# Chains per group: enough for the length limit, the rest shared out by size among the clk
# groups. The pclk and tck logic take one chain each, on the last two port pairs, as the
# scan port constraints expect.
set groups [lsort -dictionary [dict keys $members]]
foreach group $groups {
  set size [llength [dict get $members $group]]
  dict set chains_of $group [expr {max(1, ($size + $max_length - 1) / $max_length)}]
}
if {[lrange $groups end-1 end] ne {shared.pclk shared.tck} \
    || [dict get $chains_of shared.pclk] != 1 || [dict get $chains_of shared.tck] != 1} {
  utl::error FLW 34 "the pclk and tck flops must make one chain each, on the last ports"
}
set clk_groups [lsearch -all -inline $groups *.clk]
set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $chains_of]]}]
if {$spare < 0} {
  utl::error FLW 32 "[tcl::mathop::+ {*}[dict values $chains_of]] chains needed, $chain_count ports"
}
for {} {$spare > 0} {incr spare -1} {
  set longest [lindex $clk_groups 0]
  foreach group $clk_groups {
    set length [expr {double([llength [dict get $members $group]]) / [dict get $chains_of $group]}]
    set best [expr {double([llength [dict get $members $longest]]) / [dict get $chains_of $longest]}]
    if {$length > $best} { set longest $group }
  }
  dict incr chains_of $longest
}

# Units of one flop, or a synchronizer pair, ordered in bands of rows, alternating direction
proc unit_of {inst} {
  set unit [list $inst]
  while {[dict exists $::follower $inst]} {
    set inst [dict get $::follower $inst]
    lappend unit $inst
  }
  return $unit
}

proc order_units {units band} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set dbu [$block getDbUnitsPerMicron]
set port 0
set list_file [open $::stage_dir/scan_chains.txt w]
puts $list_file "# chain group clock length first last"
foreach group $groups {
  set units {}
  foreach inst [dict get $members $group] {
    if {$inst ni $followed} { lappend units [unit_of $inst] }
  }
  set count [dict get $chains_of $group]
  set size [llength [dict get $members $group]]

  # Slices of the group from south to north, one a chain
  set slices {}
  set slice {}
  set filled 0
  set index 0
  foreach unit [lsort -integer -index 0 [lmap u $units {list [lindex [[lindex $u 0] getLocation] 1] $u}]] {
    set unit [lindex $unit 1]
    lappend slice $unit
    incr filled [llength $unit]
    if {$filled >= ($index + 1) * $size / double($count) && [llength $slices] < $count - 1} {
      lappend slices $slice
      set slice {}
      incr index
    }
  }
  lappend slices $slice

  foreach slice $slices {
    set chain [concat {*}[order_units $slice [expr {20 * $dbu}]]]
    if {[llength $chain] > $max_length} {
      utl::error FLW 33 "chain $port of $group has [llength $chain] flops"
    }

    # scan_in: the port buffer's output if there is one
    set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set loads [$in_net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set in_net [[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    set previous $in_net
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$q getNet]
    }

    # scan_out: take the port, or its buffer, off its tie cell
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
      set tie_net [$sink getNet]
      $sink connect $previous
    } else {
      set tie_net $out_net
      [$block findBTerm "scan_out\[$port\]"] connect $previous
    }
    set tie [$tie_net getFirstOutput]
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }

    lassign [split $group .] where clock
    puts $list_file [format "%d %s %s %d %s %s" $port $where $clock [llength $chain] \
      [string map {\\ {}} [[lindex $chain 0] getName]] [string map {\\ {}} [[lindex $chain end] getName]]]
    incr port
  }
}
close $list_file
puts "scan: $port chains, [dict size $flops] flops, [dict size $follower] synchronizers kept in order"

save_stage 3_2_scan_stitch
