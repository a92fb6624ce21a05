# Workload power of each standard cell at the typical corner, from the extracted parasitics and the pin activity
# that the sign-off's power run recorded, before and after a list of master swaps: an estimate of what a
# swap recovers, for choosing between kinds of change. The sign-off's power run stays the figure of record.
#   LPM_LIBS   typical Liberty files, macros last     LPM_DB     routed database      LPM_SDC   mode constraints
#   LPM_SPEF   typical extracted parasitics            LPM_ACTIVITY  the power run's pin activity (Tcl)
#   LPM_SWAPS  optional: swaps.tsv of power_eco/swap.tcl  LPM_OUT    table of each instance's power before and after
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
# the activity file sets each pin's density (transitions a second) and duty through the power run's own
# procedures; here they are set with set_power_activity, whose density counts per time unit of the constraints (ps)
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
}
source $::env(LPM_ACTIVITY)

proc cell_power {} {
  set result [dict create]
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    dict set result [get_full_name $inst] [sta::instance_power $inst [sta::cmd_scene]]
  }
  return $result
}

set before [cell_power]
set swaps {}
if {[info exists ::env(LPM_SWAPS)] && $::env(LPM_SWAPS) ne ""} {
  set handle [open $::env(LPM_SWAPS)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name original master
    replace_cell [get_cells $name] $master
    lappend swaps $name
  }
  close $handle
}
puts "swapped [llength $swaps]"
set after [cell_power]

set table [open $::env(LPM_OUT) w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tafter_internal_w\tafter_switching_w\tafter_leakage_w\tafter_total_w"
dict for {name values} $before {
  puts $table [join [list [string map {\\ {}} $name] {*}$values {*}[dict get $after $name]] \t]
}
close $table
