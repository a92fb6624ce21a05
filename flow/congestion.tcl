read_db $::env(LAYOUT_CONGESTION_DB)
set block [ord::get_db_block]
set report_dir $::env(LAYOUT_CONGESTION_DIR)

# the layer settings of the layout flow
source $::env(FASTROUTE_TCL)

set start [clock seconds]
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
set seconds [expr {[clock seconds] - $start}]

# macro outlines for the picture
set outlines [open $report_dir/congestion_macros.txt w]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $outlines "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  puts $outlines "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $outlines
utl::info FLW 980 "global route took $seconds s"
