# Puts a shape of each kind on the layers above M7 and raises the routing limit; the layout check must name each.
# The seven-layer technology has no layer above M7, so the placed layout is read
# from its DEF onto the kit's own technology, which has V7 to V9, M8, M9 and Pad.
# The routed DEF carries the clock tree's non-default rule, which names only the
# seven layers and so cannot be read there.
foreach name {LPM_KIT_PLATFORM LPM_PLACED_DEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "LAYOUT CASE FAIL: $name names nothing readable"
    exit 1
  }
}
set kit_lef $::env(LPM_KIT_PLATFORM)/lef
read_lef $kit_lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64} {
  read_lef $kit_lef/$macro.lef
}
read_def $::env(LPM_PLACED_DEF)
source [file join [file dirname [info script]] layout_expect.tcl]
set pad [$tech findLayer Pad]
set v9 [$tech findLayer V9]
set x [expr {[$core xMin] + 40 * $dbu}]
set y [expr {[$core yMin] + 100 * $dbu}]

case_wire layout_case_pad_wire Pad $x $y [expr {$x + 20 * $dbu}] $y

set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $pad $x [expr {$y + 4 * $dbu}] [expr {$x + 20 * $dbu}] [expr {$y + 5 * $dbu}] STRIPE

set bterm [$block findBTerm lkp_valid]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $pad 0 [expr {$y + 10 * $dbu}] [expr {1 * $dbu}] [expr {$y + 11 * $dbu}]
$bpin setPlacementStatus PLACED

odb::dbObstruction_create $block $v9 $x [expr {$y + 20 * $dbu}] [expr {$x + 1 * $dbu}] [expr {$y + 21 * $dbu}]
odb::dbFill_create $block 0 0 $pad $x [expr {$y + 30 * $dbu}] [expr {$x + 2 * $dbu}] [expr {$y + 32 * $dbu}]
$block setMaxRoutingLayer [$pad getRoutingLevel]

expect_findings above_m7 {
  {{no shape above M7} {^signal wire on Pad layout_case_pad_wire}}
  {{no shape above M7} {^special wire on Pad VDD}}
  {{no shape above M7} {^pin on Pad pin lkp_valid}}
  {{no shape above M7} {^obstruction on V9}}
  {{no shape above M7} {^fill on Pad}}
  {{no shape above M7} {signal routing allowed up to level [0-9]+}}
}
