# Breaks a placed layout in five ways and expects the floorplan check to name each one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a leaf macro turned to the wrong side
set leaf [$block findInst u_lookup.u_leaf_ram_b1_keyb.u_macro]
$leaf setPlacementStatus PLACED
$leaf setOrient MX
$leaf setPlacementStatus FIRM

# a level-1 macro turned to face east
set level1 [$block findInst u_lookup.u_level1_ram0.u_macro]
$level1 setPlacementStatus PLACED
$level1 setOrient MY
$level1 setPlacementStatus FIRM

# a result pin moved to the west edge
set pin [lindex [[$block findBTerm res_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [$box dx]
set height [$box dy]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 [expr {80 * $dbu}] $width [expr {80 * $dbu + $height}]

# a chain cut at its first flop, behind the port buffer
set net [[$block findBTerm {scan_in[3]}] getNet]
set cut 0
while {!$cut && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect; set cut 1 }
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}

# routing layers widened to M1
set_routing_layers -signal M1-M7

set ::floorplan_check_keep_going 1
source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]
set expected {
  {is MX, only R0 and MY}
  {level-1 macros do not both face west}
  {pin res_valid is not on the east edge}
  {scan_in\[3\] is not connected|chain 3}
  {signal routing layers}
}
set missing 0
foreach pattern $expected {
  set found 0
  foreach failure $::floorplan_failures {
    if {[regexp $pattern $failure]} { set found 1 }
  }
  if {!$found} {
    puts "MUTATION NOT CAUGHT: $pattern"
    incr missing
  }
}
if {$missing > 0} { exit 1 }
puts "MUTATIONS CAUGHT: [llength $expected] of [llength $expected]"

