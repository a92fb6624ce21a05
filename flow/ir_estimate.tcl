set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report_dir $::env(REPORTS_DIR)
set feed_pitch $::env(LAYOUT_FEED_PITCH)
set corner [sta::cmd_corner]

# macro power as stated for sign-off, an estimate until the macros have real views
set macro_power {fakeram_256x128 0.002 fakeram7_64x256 0.002 fakeregfile_64x64 0.0005}

# cell activity from the workload run where it exists
# Without a trace the cells are taken at a flat activity, and their total is
# scaled to LAYOUT_CELL_POWER_MW, which keeps their spread over the layout.
if {[info exists ::env(LAYOUT_WORKLOAD_VCD)] && [file exists $::env(LAYOUT_WORKLOAD_VCD)]} {
  read_vcd -scope $::env(LAYOUT_WORKLOAD_SCOPE) $::env(LAYOUT_WORKLOAD_VCD)
  set activity "workload $::env(LAYOUT_WORKLOAD_VCD)"
  set scale_to ""
} else {
  set_power_activity -global -activity 0.1
  set_power_activity -input -activity 0.1
  set activity "flat activity 0.1, scaled to $::env(LAYOUT_CELL_POWER_MW) mW of cells, no workload trace"
  set scale_to [expr {$::env(LAYOUT_CELL_POWER_MW) * 1e-3}]
}
estimate_parasitics -placement

# cell power
# Before the clock tree a clock gate drives its whole branch, so its output's
# switching power would sit on one cell. It is spread over the gate's sinks,
# where the tree's buffers will draw it.
set power [dict create]
set total 0.0
foreach inst [get_cells *] {
  if {[dict exists $macro_power [get_property $inst ref_name]]} { continue }
  set value [lindex [sta::instance_power $inst $corner] 3]
  dict set power [get_full_name $inst] $value
  set total [expr {$total + $value}]
}
foreach inst [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $inst]
  set switching [lindex [sta::instance_power $inst $corner] 1]
  set sinks {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"] {
    lappend sinks [get_full_name [get_cells -of_objects $pin]]
  }
  if {[llength $sinks] == 0} { continue }
  dict set power $name [expr {[dict get $power $name] - $switching}]
  foreach sink $sinks {
    dict set power $sink [expr {[dict get $power $sink] + $switching / [llength $sinks]}]
  }
}
set scale [expr {$scale_to eq "" ? 1.0 : $scale_to / $total}]
dict for {name value} $power {
  set_pdnsim_inst_power -inst $name -power [expr {$value * $scale}]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# feed points
# VDD at (25 + 50i, 25 + 50j) um and VSS at (50i, 50j) um inside the core, each
# moved onto the nearest crossing of an M7 and an M6 strap of its net, which is
# where the grid expects the chip to land it.
set report [open $report_dir/ir_estimate.rpt w]
puts $report "activity: $activity"
puts $report [format "cells %.2f mW, macros %.2f mW" [expr {$total * $scale * 1e3}] \
  [expr {1e3 * (9 * 0.002 + 2 * 0.002 + 0.0005)}]]
foreach {net offset} [list VDD [expr {$feed_pitch / 2.0}] VSS 0.0] {
  set straps {M6 {} M7 {}}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $straps $layer]} {
        dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set sources $report_dir/ir_sources_$net.csv
  set channel [open $sources w]
  set count 0
  for {set x $offset} {$x * $dbu < [$core xMax]} {set x [expr {$x + $feed_pitch}]} {
    if {$x * $dbu <= [$core xMin]} { continue }
    for {set y $offset} {$y * $dbu < [$core yMax]} {set y [expr {$y + $feed_pitch}]} {
      if {$y * $dbu <= [$core yMin]} { continue }
      set feed_x [expr {$x * $dbu}]
      set feed_y [expr {$y * $dbu}]
      set strap_x ""
      foreach box [dict get $straps M7] {
        lassign $box x0 y0 x1 y1
        if {$feed_y < $y0 || $feed_y > $y1} { continue }
        set center [expr {($x0 + $x1) / 2}]
        if {$strap_x eq "" || abs($center - $feed_x) < abs($strap_x - $feed_x)} { set strap_x $center }
      }
      set strap_y ""
      foreach box [dict get $straps M6] {
        lassign $box x0 y0 x1 y1
        if {$strap_x eq "" || $strap_x < $x0 || $strap_x > $x1} { continue }
        set center [expr {($y0 + $y1) / 2}]
        if {$strap_y eq "" || abs($center - $feed_y) < abs($strap_y - $feed_y)} { set strap_y $center }
      }
      if {$strap_y eq ""} {
        utl::error FLW 960 "no $net crossing of M6 and M7 near the feed at $x $y um"
      }
      set landing_x [expr {$strap_x / double($dbu)}]
      set landing_y [expr {$strap_y / double($dbu)}]
      puts $channel "$landing_x, $landing_y, 0.1, [expr {$net eq "VDD" ? $::env(LAYOUT_SUPPLY_VOLTS) : 0.0}]"
      puts $report [format "%s feed %.1f %.1f lands at %.3f %.3f" $net $x $y $landing_x $landing_y]
      incr count
    }
  }
  close $channel
  analyze_power_grid -net $net -vsrc $sources -voltage_file $report_dir/ir_voltage_$net.csv
  puts $report "$net fed at $count points"
}
close $report
