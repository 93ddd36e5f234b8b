# OpenROAD steps of scripts/grid_current.py: instance power, then the grid solution of one supply net

set work $::env(GRID_WORK)
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {$::env(GRID_STEP) eq "power"} {
  # Supply pins, for the taps of the configuration
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $work/pins.tsv w]
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $microns}}]
        puts $out [join [list $net [[$box getTechLayer] getName] {*}$corners] \t]
      }
    }
  }
  close $out

  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $::env(GRID_SRAM_LIB)
  read_sdc $::env(GRID_SDC)
  read_spef $::env(GRID_SPEF)
  set_power_activity -global -activity $::env(GRID_ACTIVITY) -duty 0.5
  report_power

  set scene [sta::cmd_scene]
  set out [open $work/power.tsv w]
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} continue
    set cell [get_property $inst ref_name]
    puts $out "[get_full_name $inst]\t$cell\t[lindex [sta::instance_power $inst $scene] 3]"
  }
  close $out
  exit 0
}

# The flow's set_layer_rc leaves its correlation values in the database (Via1 2 ohm against the
# kit's 20), so the kit's LEF resistances go back in before the solution.
set in [open $work/layers.tsv]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name ohms
  [$tech findLayer $name] setResistance $ohms
}
close $in

# Grid shapes of the net: wires, and the pads and cut layer of every via
set net $::env(GRID_NET)
set out [open $work/$net.shapes.tsv w]
foreach swire [[$block findNet $net] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      puts $out "[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    lassign [$box getViaXY] x y
    set cut_layer ""
    foreach shape [$via getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "CUT"} {
        set cut_layer [$layer getName]
        continue
      }
      puts $out "[$layer getName]\t[expr {$x + [$shape xMin]}]\t[expr {$y + [$shape yMin]}]\t[expr {$x + [$shape xMax]}]\t[expr {$y + [$shape yMax]}]"
    }
    puts $out "$cut_layer\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
close $out

# The solver joins every shape of a cell's supply pin through one ideal node, and the stubs of
# IHP cells then short the followpin across the cell. So each standard cell is swapped, in memory
# only, for a copy whose supply pins are a 0.1 um square at the middle of its rail.
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.4f [expr {double($value) / $::dbu}]] }
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} { dict set masters [$master getName] $master }
}
set lef [open $work/$net.cells.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
dict for {name master} $masters {
  puts $lef "MACRO ${name}_grid\n  CLASS CORE ;\n  ORIGIN 0 0 ;"
  puts $lef "  SIZE [um [$master getWidth]] BY [um [$master getHeight]] ;\n  SYMMETRY X Y ;"
  foreach mterm [$master getMTerms] {
    set use [$mterm getSigType]
    if {$use ni {POWER GROUND CLOCK ANALOG}} { set use SIGNAL }
    set direction [$mterm getIoType]
    if {$direction eq "FEEDTHRU"} { set direction INOUT }
    set x [expr {[$master getWidth] / 2}]
    set y [expr {[$master getHeight] / 2}]
    if {$use in {POWER GROUND}} {
      set rail ""
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {$rail eq "" || [$box getDX] > [$rail getDX]} { set rail $box }
        }
      }
      set x [expr {([$rail xMin] + [$rail xMax]) / 2}]
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    }
    set rect "[um [expr {$x - 50}]] [um [expr {$y - 50}]] [um [expr {$x + 50}]] [um [expr {$y + 50}]]"
    puts $lef "  PIN [$mterm getName]\n    DIRECTION $direction ;\n    USE $use ;"
    puts $lef "    PORT\n      LAYER Metal1 ;\n        RECT $rect ;\n    END\n  END [$mterm getName]"
  }
  puts $lef "END ${name}_grid\n"
}
puts $lef "END LIBRARY"
close $lef
read_lef $work/$net.cells.lef
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  $inst setDoNotTouch 0
  if {![$inst swapMaster [$db findMaster [$master getName]_grid]]} {
    utl::error FLW 50 "[$inst getName] keeps its own supply pins"
  }
}

# Instance load. STA is not loaded here, so the solver takes exactly these powers.
set watts [dict create]
set in [open $work/load.tsv]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name power
  dict set watts $name $power
}
close $in
set scene [sta::cmd_scene]
set loaded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst $scene [dict get $watts $name]
    incr loaded
  }
}
puts "grid_current: $loaded of [dict size $watts] instances loaded"

set_pdnsim_net_voltage -net VDD -voltage $::env(GRID_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

analyze_power_grid -net $net -vsrc $work/$net.vsrc -enable_em -em_outfile $work/$net.em.csv
write_pg_spice -net $net -vsrc $work/$net.vsrc $work/$net.sp
