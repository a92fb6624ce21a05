# Endpoint slack at one corner in one mode, as a count by slack band, and the worst endpoints: how close the
# paths of a layout crowd to the margin. LPM_LIBS, LPM_DB, LPM_SDC, LPM_SPEF as for power_eco/slack.tcl.
foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}
read_db $::env(LPM_DB)
set ::clock_tree_built 1
foreach sdc $::env(LPM_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(LPM_SPEF)

set bands {30 40 50 60 80 100 150}
set paths [find_timing_paths -path_delay max -slack_max [lindex $bands end] -group_path_count 1000000 -endpoint_path_count 1]
set counts [dict create]
foreach band $bands { dict set counts $band 0 }
foreach path $paths {
  set slack [get_property $path slack]
  foreach band $bands {
    if {$slack < $band} { dict incr counts $band }
  }
}
dict for {band count} $counts { puts "endpoints below $band ps: $count" }
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
