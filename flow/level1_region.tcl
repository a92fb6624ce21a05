set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# level-1 correctors in the pair's channel
# Left free, the placer put the level-1 node register east of level-1 macro 1,
# so both macros' read data crossed that macro on M6, the only east-west layer
# over it, and overflowed there. The register and its whole fan-in cone back
# to the macros' read pins (the correctors) are held in a region between the
# two pin edges. The placer keeps other cells out of a region, so the cone goes
# in whole and the region is no larger than the channel.
set pair {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend pair [$inst getBBox] }
}
if {[llength $pair] != 2} { utl::error FLW 960 "expected two level-1 macros, found [llength $pair]" }
lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $pair] west east
set x0 [$west xMax]
set x1 [$east xMin]
set y0 [expr {max([$west yMin], [$east yMin])}]
set y1 [expr {min([$west yMax], [$east yMax])}]

# register and its cone, up to registers, clock gates and macros
set members {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {[string match $::env(LAYOUT_LEVEL1_REGION_CELLS) [$inst getName]]} {
    lappend members $inst
    dict set seen $inst 1
  }
}
if {[llength $members] == 0} { utl::error FLW 961 "no register matches $::env(LAYOUT_LEVEL1_REGION_CELLS)" }
set registers [llength $members]
set frontier $members
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} { continue }
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $seen $cell]} { continue }
        dict set seen $cell 1
        lappend next $cell
        lappend members $cell
      }
    }
  }
  set frontier $next
}

set region [odb::dbRegion_create $block level1_node]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region level1_node]
set area 0.0
foreach inst $members {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
utl::info FLW 962 [format "level-1 region %.2f %.2f %.2f %.2f um: %d registers, %d cells of their cone, %.1f um2" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  $registers [expr {[llength $members] - $registers}] $area]
