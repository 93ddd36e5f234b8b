# Bad inputs for the floorplan and CI checks, each with one fault, written under FAULT_DIR

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set dir $::env(FAULT_DIR)
file mkdir $dir

proc sram {lane bank} {
  foreach inst [$::block getInsts] {
    if {[regexp "^g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane/$bank/u_macro\$" [$inst getName]]} { return $inst }
  }
  error "no SRAM $bank in lane $lane"
}

# Lane 0's top-row macro mirrored, pins facing up and away from its channel
set flipped [sram 0 u_ld1_even]
set box [$flipped getBBox]
$flipped setPlacementStatus PLACED
$flipped setOrient MX
lassign [$flipped getOrigin] x y
$flipped setLocation $x [expr {$y + [$box yMin] - [[$flipped getBBox] yMin]}]
$flipped setPlacementStatus FIRM
write_db $dir/flipped.odb

# Back to normal, then lane 0's odd macro moved onto the even one
$flipped setPlacementStatus PLACED
$flipped setOrient R0
lassign [$flipped getOrigin] x y
$flipped setLocation $x [expr {$y + [$box yMin] - [[$flipped getBBox] yMin]}]
$flipped setPlacementStatus FIRM
set moved [sram 0 u_ld1_odd]
set moved_box [$moved getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$box xMin] + 100000}] [$box yMin]
$moved setPlacementStatus FIRM
write_db $dir/overlap.odb
$moved setPlacementStatus PLACED
$moved setLocation [$moved_box xMin] [$moved_box yMin]
$moved setPlacementStatus FIRM

# One cell's VDD pin off its net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $dir/unpowered.odb

# Constraints naming a pin that does not exist, and constraints without the equalizer budget
foreach fault {missing_name unconstrained} {
  file mkdir $dir/$fault
  foreach sdc [glob $::env(ACR_ROOT)/constraints/*.sdc] { file copy -force $sdc $dir/$fault }
}
set handle [open $dir/missing_name/acr.sdc a]
puts $handle "set_false_path -hold -to \[get_pins u_bridge/u_req_sync/no_such_stage*/D\]"
close $handle
set handle [open $dir/unconstrained/acr.sdc r]
set text [read $handle]
close $handle
set handle [open $dir/unconstrained/acr.sdc w]
puts -nonewline $handle [regsub -all -line {^set_output_delay .*\$equalizer$} $text {}]
close $handle
