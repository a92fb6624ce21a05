set report_dir $::env(REPORTS_DIR)
set report [open $report_dir/place_layout.rpt w]

# placed timing
# The SDC carries the 5 % derates and the uncertainties, and the flops are the
# scan flops, so this is the figure to hold against the period.
estimate_parasitics -placement
foreach clock {clk_core clk_ctl} {
  set period [get_property [get_clocks $clock] period]
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 970 "no timed path in group $clock"
  }
  set slack [get_property [lindex $paths 0] slack]
  set line [format "placed %s period %.1f worst slack %.1f (%.1f %% of the period)" \
    $clock $period $slack [expr {100.0 * $slack / $period}]]
  puts $report $line
  utl::info FLW 971 $line
}
puts $report "placed tns [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"

close $report

# a DEF of the placed design for the picture
write_def $::env(RESULTS_DIR)/3_place_layout.def
