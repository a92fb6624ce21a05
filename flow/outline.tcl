set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name {DIE_AREA CORE_AREA CORE_UTILIZATION FLOORPLAN_DEF FOOTPRINT} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    utl::error FLW 912 "$name is set, but the outline is computed from the netlist here"
  }
}

# area of the netlist as read
# Every instance counts with its master's full size, before dead logic is
# removed, flops are swapped for scan flops and repair adds buffers.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0 || $macro_count == 0} {
  utl::error FLW 913 "netlist has $cell_count cells and $macro_count macros"
}

# core at the starting utilization and aspect, on whole rows and sites
set utilization $::env(LAYOUT_START_UTILIZATION)
set aspect $::env(LAYOUT_ASPECT)
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  if {$site eq "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
if {$site eq "NULL"} { utl::error FLW 914 "no site $::env(PLACE_SITE)" }
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
# rows to the nearest whole number, so that rounding the width up to whole
# sites keeps the aspect within one row and one site of the target
set rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
# the outline frozen at RTL freeze stands, whatever a later netlist's area gives
if {[info exists ::env(LAYOUT_FROZEN_ROWS)] && $::env(LAYOUT_FROZEN_ROWS) ne ""} {
  utl::info FLW 915 "netlist area gives $rows rows x $sites sites, the frozen outline $::env(LAYOUT_FROZEN_ROWS) x $::env(LAYOUT_FROZEN_SITES)"
  set rows $::env(LAYOUT_FROZEN_ROWS)
  set sites $::env(LAYOUT_FROZEN_SITES)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The margin is a whole number of rows, sites and M4 tracks, so that the
# core origin lies on all three grids.
set margin $::env(LAYOUT_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

odb::dbStringProperty_create $block layout_outline \
  [list [format %.3f $cell_area] [format %.3f $macro_area] $utilization]

set figures [list \
  "cells $cell_count, [format %.1f $cell_area] um2" \
  "macros $macro_count, [format %.1f $macro_area] um2" \
  "core $sites sites x $rows rows, [format %.3f $core_width] x [format %.3f $core_height] um" \
  "aspect [format %.4f [expr {$core_width / $core_height}]], utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %" \
  "die $::env(DIE_AREA), core $::env(CORE_AREA)"]
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $figures {
  utl::info FLW 915 "outline: $line"
  puts $report $line
}
close $report
