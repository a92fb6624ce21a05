set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(LPM_IR_OUT)
file mkdir $report_dir
set volts $::env(LAYOUT_SUPPLY_VOLTS)

# stated macro power, added to the view's own as sign-off does
# With LPM_IR_STATED_ONLY = 1 a macro is taken at its stated power alone, and
# with LPM_IR_TABLE_ONLY = 1 at the table's power alone.
# LPM_IR_STATED_POWER gives them for another clock, as macro and watts pairs.
set stated_power {fakeram_256x128 0.002 fakeram7_64x256 0.002 fakeregfile_64x64 0.0005}
if {[info exists ::env(LPM_IR_STATED_POWER)] && $::env(LPM_IR_STATED_POWER) ne ""} {
  set stated_power $::env(LPM_IR_STATED_POWER)
}
set stated_only [expr {[info exists ::env(LPM_IR_STATED_ONLY)] && $::env(LPM_IR_STATED_ONLY)}]
if {[info exists ::env(LPM_IR_TABLE_ONLY)] && $::env(LPM_IR_TABLE_ONLY)} { set stated_power {} }

# instance power
# A table of instance powers (name and total watts in the first and last
# columns, as the power check writes it) is taken where given. Otherwise the
# cells are taken at a flat activity and scaled to LAYOUT_CELL_POWER_MW.
set power [dict create]
if {[info exists ::env(LPM_IR_POWER)] && $::env(LPM_IR_POWER) ne ""} {
  set channel [open $::env(LPM_IR_POWER)]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields end]
  }
  close $channel
  set activity "instance powers from $::env(LPM_IR_POWER)"
} else {
  set_power_activity -global -activity 0.1
  set_power_activity -input -activity 0.1
  estimate_parasitics -placement
  set corner [sta::cmd_corner]
  set total 0.0
  foreach inst [get_cells *] {
    if {[dict exists $stated_power [get_property $inst ref_name]]} { continue }
    set value [lindex [sta::instance_power $inst $corner] 3]
    dict set power [get_full_name $inst] $value
    set total [expr {$total + $value}]
  }
  set scale [expr {$::env(LAYOUT_CELL_POWER_MW) * 1e-3 / $total}]
  dict for {name value} $power { dict set power $name [expr {$value * $scale}] }
  set activity "flat activity 0.1, cells scaled to $::env(LAYOUT_CELL_POWER_MW) mW"
}

set cell_total 0.0
set macro_total 0.0
set unmatched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set value [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
  if {[dict exists $stated_power $master]} {
    set value [expr {($stated_only ? 0.0 : $value) + [dict get $stated_power $master]}]
    set macro_total [expr {$macro_total + $value}]
  } else {
    if {![dict exists $power $name] && ![[$inst getMaster] isFiller] && [$inst getMaster] ne "NULL"} { incr unmatched }
    set cell_total [expr {$cell_total + $value}]
  }
  if {$value > 0.0} { set_pdnsim_inst_power -inst [$inst getName] -power $value }
}

# feed points of the sign-off configuration
set feeds {VDD {} VSS {}}
set channel [open $::env(LPM_IR_SOURCES)]
set net ""
while {[gets $channel line] >= 0} {
  if {[regexp {sources\.(\w+)} $line -> name]} { set net $name }
  if {$net ne "" && [regexp {\[\s*"M7",\s*([0-9.]+),\s*([0-9.]+)\s*\]} $line -> x y]} {
    dict lappend feeds $net [list $x $y]
  }
}
close $channel

set report [open $report_dir/ir_estimate.rpt w]
puts $report "activity: $activity"
puts $report [format "cells %.2f mW, macros %.2f mW%s, %d cells without a power" [expr {$cell_total * 1e3}] \
  [expr {$macro_total * 1e3}] [expr {$stated_only ? " (stated power only)" : ""}] $unmatched]
foreach net {VDD VSS} {
  set sources $report_dir/sources_$net.csv
  set channel [open $sources w]
  foreach feed [dict get $feeds $net] {
    lassign $feed x y
    puts $channel "$x, $y, 0.032, [expr {$net eq "VDD" ? $volts : 0.0}]"
  }
  close $channel
  if {[llength [dict get $feeds $net]] == 0} { utl::error FLW 961 "no feed points for $net" }
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
  analyze_power_grid -net $net -vsrc $sources -voltage_file $report_dir/$net.voltage.csv
  puts $report "$net fed at [llength [dict get $feeds $net]] points"
}
close $report
