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

proc worst_path {port side} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc slack_of {path} {
  if {$path eq ""} { return "-" }
  format %.2f [get_property $path slack]
}

# The port delays start at a reference register's arrival. The time at the
# port (arrival at an input, required time at an output) lets the check take
# that reference out and count from the mean, as the model's margins do.
proc port_time {path} {
  if {$path eq ""} { return "-" }
  if {[get_property [get_property $path startpoint] direction] eq "input"} {
    return [format %.2f [get_property [lindex [get_property $path points] 0] arrival]]
  }
  format %.2f [get_property $path required]
}

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {![regexp {^(clk_|VDD$|VSS$)} [get_full_name $port]]} { lappend ports $port }
}

# port slack with the derates of the constraints
set slacks [dict create]
foreach port $ports {
  dict set slacks [get_full_name $port] [list [slack_of [worst_path $port max]] [slack_of [worst_path $port min]]]
}

# timing model without derates
# The model must carry the cell and wire delays alone, since the chip applies
# its own derates to the block's arcs. Written under the derates, its setup and
# hold checks take the late data and early capture factors.
unset_timing_derate
set corner $::env(LPM_CORNER)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LPM_OUT)

# port slack without derates, to hold against the model
foreach port $ports {
  set path [worst_path $port max]
  dict lappend slacks [get_full_name $port] [slack_of $path] [port_time $path]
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
