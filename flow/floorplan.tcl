set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 910 [format "core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * $utilization}]]

# outline that this netlist would give at 50 %, 1.6:1, on the row and site grid
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set wanted_area [expr {2.0 * ($cell_area + $macro_area)}]
set wanted_rows [expr {round(sqrt($wanted_area / 1.6) / $row_height)}]
set wanted_sites [expr {round(1.6 * $wanted_rows * $row_height / $site_width)}]
utl::info FLW 911 [format "outline at 50 %% for this netlist: %d sites x %d rows (%.3f x %.3f um)" \
  $wanted_sites $wanted_rows [expr {$wanted_sites * $site_width}] [expr {$wanted_rows * $row_height}]]

source $::env(LAYOUT_DIR)/scan_swap.tcl
