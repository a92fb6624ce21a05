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

source $::env(LAYOUT_DIR)/scan_swap.tcl
