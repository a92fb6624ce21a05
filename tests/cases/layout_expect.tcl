set ::layout_case_root [file normalize [file join [file dirname [info script]] .. ..]]
if {[[ord::get_db] getChip] eq "NULL"} {
  if {![info exists ::env(LPM_DB)] || ![file readable $::env(LPM_DB)]} {
    puts "LAYOUT CASE FAIL: no good database in LPM_DB"
    exit 1
  }
  read_db $::env(LPM_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# a new net with one straight wire, so that existing routing stays as it is
proc case_wire {name layer_name x0 y0 x1 y1 {via ""}} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  if {$via ne ""} { $encoder addTechVia [[ord::get_db_tech] findVia $via] }
  $encoder end
  return $net
}

# runs the layout check on the edited database and looks for each expected finding
# (check name and pattern) and for none of the findings that must not appear
proc expect_findings {case expected {unexpected {}}} {
  set ::layout_check_keep_going 1
  uplevel #0 [list source [file join $::layout_case_root scripts check_layout.tcl]]
  set missed 0
  if {$::layout_verdict ne "FAIL"} {
    puts "NOT CAUGHT: the layout check passed"
    incr missed
  }
  foreach item $expected {
    lassign $item check pattern
    set found 0
    if {[dict exists $::layout_failures $check]} {
      foreach problem [dict get $::layout_failures $check] {
        if {[regexp -- $pattern $problem]} { set found 1 }
      }
    }
    if {$found} {
      puts "caught: $check: $pattern"
    } else {
      puts "NOT CAUGHT: $check: $pattern"
      incr missed
    }
  }
  foreach item $unexpected {
    lassign $item check pattern
    if {![dict exists $::layout_failures $check]} { continue }
    foreach problem [dict get $::layout_failures $check] {
      if {[regexp -- $pattern $problem]} {
        puts "FALSE FINDING: $check: $problem"
        incr missed
      }
    }
  }
  if {$missed > 0} {
    puts "LAYOUT CASE FAIL $case: $missed of [expr {[llength $expected] + [llength $unexpected] + 1}] expectations not met"
    exit 1
  }
  puts "LAYOUT CASE PASS $case: [llength $expected] findings caught, [llength $unexpected] controls clear"
}
