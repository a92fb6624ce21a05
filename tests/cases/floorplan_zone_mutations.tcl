set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set zones [[odb::dbStringProperty_find $block layout_buffer_zones] getValue]

# a general cell moved into the first buffer zone
lassign [lindex $zones 0] x0 y0 x1 y1
foreach inst [$block getInsts] {
  if {[regexp {^(NAND|NOR|AO|OA)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} { break }
}
$inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
set zone_victim [$inst getName]

# a cell moved into the pin channel between b1_keya and b2_keya
set east [[$block findInst u_lookup.u_leaf_ram_b2_keya.u_macro] getBBox]
set other [lindex [$block getInsts] 5000]
$other setLocation [expr {[$east xMin] - 7 * $dbu}] [expr {40 * $dbu}]

# a row through that channel
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block mutant_row $site [expr {[$east xMin] - 10 * $dbu}] [expr {[$east yMin] + 27 * 4}] R0 HORIZONTAL 40 [$site getWidth]

# two leaf macros of one part swapped
set a [$block findInst u_lookup.u_leaf_ram_b0_keyb.u_macro]
set b [$block findInst u_lookup.u_leaf_ram_b1_keyb.u_macro]
lassign [$a getLocation] ax ay
lassign [$b getLocation] bx by
foreach inst [list $a $b] { $inst setPlacementStatus PLACED }
$a setLocation $bx $by
$b setLocation $ax $ay
foreach inst [list $a $b] { $inst setPlacementStatus FIRM }

# the netlist area raised by a tenth
set outline [odb::dbStringProperty_find $block layout_outline]
lassign [$outline getValue] cells macros wanted
$outline setValue [list [expr {1.1 * $cells}] $macros $wanted]

set ::floorplan_check_keep_going 1
source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]
set expected [list "$zone_victim is placed in the buffer zone" {is placed in the leaf pin channel} \
  {row mutant_row runs through} {b1_keyb.u_macro is not east|b0_keyb.u_macro is not east} {starting utilization}]
set missing 0
foreach pattern $expected {
  set found 0
  foreach failure $::floorplan_failures { if {[regexp -- $pattern $failure]} { set found 1 } }
  if {!$found} { puts "MUTATION NOT CAUGHT: $pattern"; incr missing }
}
if {$missing > 0} { exit 1 }
puts "MUTATIONS CAUGHT: [llength $expected] of [llength $expected]"
