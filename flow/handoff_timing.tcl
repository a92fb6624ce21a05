foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}
read_db $::env(LPM_DB)

# constraints
# The port budgets count from the mean arrival of the built trees, which the
# shared SDC procedures give only once the tree is flagged as built.
set ::clock_tree_built 1
foreach sdc $::env(LPM_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(LPM_SPEF)

# timing model
set corner $::env(LPM_CORNER)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LPM_OUT)

# port slack, with and without the derates
# The model carries no derate, so the slack without them is the figure to
# hold against its arcs.
proc worst_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  set worst "-"
  foreach path $paths {
    set slack [format %.2f [get_property $path slack]]
    if {$worst eq "-" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {![regexp {^(clk_|VDD$|VSS$)} [get_full_name $port]]} { lappend ports $port }
}
set slacks [dict create]
foreach port $ports {
  dict set slacks [get_full_name $port] [list [worst_slack $port max] [worst_slack $port min]]
}
unset_timing_derate
foreach port $ports {
  dict lappend slacks [get_full_name $port] [worst_slack $port max]
}

set report [open $::env(LPM_REPORT) w]
puts $report "corner $corner"
foreach clock {clk_core clk_ctl} {
  puts $report [format "mean_arrival %s %.2f" $clock [mean_clock_arrival $clock]]
}
dict for {name values} $slacks {
  puts $report "slack $name [join $values]"
}
close $report
