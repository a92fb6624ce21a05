set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report_dir $::env(REPORTS_DIR)
set feed_pitch $::env(LAYOUT_FEED_PITCH)

# macro power as stated for sign-off, an estimate until the macros have real views
set macro_power {fakeram_256x128 0.002 fakeram7_64x256 0.002 fakeregfile_64x64 0.0005}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# cell activity from the workload run where it exists
if {[info exists ::env(LAYOUT_WORKLOAD_VCD)] && [file exists $::env(LAYOUT_WORKLOAD_VCD)]} {
  read_vcd -scope $::env(LAYOUT_WORKLOAD_SCOPE) $::env(LAYOUT_WORKLOAD_VCD)
  set activity "workload $::env(LAYOUT_WORKLOAD_VCD)"
} else {
  set_power_activity -global -activity 0.1
  set_power_activity -input -activity 0.1
  set activity "flat activity 0.1, no workload trace"
}
estimate_parasitics -placement

# feed points: VDD at (25 + 50i, 25 + 50j) um, VSS at (50i, 50j) um, inside the core
set report [open $report_dir/ir_estimate.rpt w]
puts $report "activity: $activity"
foreach {net offset} [list VDD [expr {$feed_pitch / 2.0}] VSS 0.0] {
  set sources $report_dir/ir_sources_$net.csv
  set channel [open $sources w]
  set count 0
  for {set x $offset} {$x * $dbu < [$core xMax]} {set x [expr {$x + $feed_pitch}]} {
    if {$x * $dbu <= [$core xMin]} { continue }
    for {set y $offset} {$y * $dbu < [$core yMax]} {set y [expr {$y + $feed_pitch}]} {
      if {$y * $dbu <= [$core yMin]} { continue }
      puts $channel "$x, $y, 1.0, [expr {$net eq "VDD" ? $::env(LAYOUT_SUPPLY_VOLTS) : 0.0}]"
      incr count
    }
  }
  close $channel
  analyze_power_grid -net $net -vsrc $sources -voltage_file $report_dir/ir_voltage_$net.csv
  puts $report "$net fed at $count points"
}
close $report
