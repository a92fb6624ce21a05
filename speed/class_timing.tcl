# worst setup path of each path class at SS in func mode
foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}
read_db $::env(LPM_DB)
if {[info exists ::env(LPM_TREE)] && $::env(LPM_TREE)} {
  set ::clock_tree_built 1
}
foreach sdc $::env(LPM_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

# a database with its clock trees is timed on them
if {[info exists ::env(LPM_TREE)] && $::env(LPM_TREE)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(LPM_SPEF)] && $::env(LPM_SPEF) ne ""} {
  read_spef $::env(LPM_SPEF)
} else {
  estimate_parasitics -placement
}

# classes by their end points, and by start points where the ends are shared
set classes {
  root_compare        {}                                   {u_lookup.r1_*/D}
  root_write_back     {}                                   {u_lookup.u_root.u_cg_*/ENA}
  level1_compare      {}                                   {u_lookup.c1_*/D}
  leaf_compare        {}                                   {u_lookup.res_*/D}
  leaf_read           {}                                   {u_lookup.m2_*/D}
  level1_read         {}                                   {u_lookup.m1_*/D}
  macro_enables       {}                                   {u_lookup.u_cg_*/ENA u_lookup.*u_macro/ce_in u_lookup.*u_macro/we_in}
  lookup_other        {}                                   {u_lookup.in_* u_lookup.r2_* u_lookup.a2_* u_lookup.u_root.*/D}
  updater_to_macros   {u_updater.*}                        {u_lookup.*u_macro/wd_in*}
  updater             {}                                   {u_updater.*/D u_updater.*/ENA}
  register_counters   {}                                   {u_regs.u_count_*/D u_regs.u_count_*/ENA}
  queue               {}                                   {u_queue.*/D}
  ports_in            {@inputs}                            {}
  ports_out           {}                                   {@outputs}
}

proc pins_of {patterns} {
  if {$patterns eq "@inputs"} { return [all_inputs] }
  if {$patterns eq "@outputs"} { return [all_outputs] }
  set found {}
  foreach pattern $patterns {
    if {[string match *.* [lindex [split $pattern /] 0]] || [string match */* $pattern]} {
      set pins [get_pins -quiet $pattern]
      if {[llength $pins] == 0} {
        set pins [get_pins -quiet -of_objects [get_cells -quiet [lindex [split $pattern /] 0]] -filter "direction == input"]
      }
      lappend found {*}$pins
    }
  }
  return $found
}

foreach {name from to} $classes {
  set args {}
  if {$from ne ""} {
    if {$from eq "@inputs"} {
      lappend args -from [all_inputs]
    } else {
      lappend args -from [get_cells $from]
    }
  }
  if {$to ne ""} { lappend args -to [pins_of $to] }
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  set failing 0
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { incr failing }
    if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} {
    puts "class $name: no path"
    continue
  }
  puts [format "class %s: %d ends, %d failing, worst %.1f ps" $name [llength $paths] $failing [get_property $worst slack]]
  puts "path of $name"
  report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
    -fields {input_pin fanout cap slew} -digits 1
  puts "end of $name"
}
