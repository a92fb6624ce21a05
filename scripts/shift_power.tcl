set out $::env(LPM_OUT)

# libraries
# The power engine takes a pin's annotated activity only where its forward
# search reaches the pin, and that search does not cross clock-to-output arcs.
# The memory views have no register function, so their read data and the logic
# fed only by it kept no activity (1.7% of the signal pins on rl1). Each memory
# view is read from a copy whose clocked output arcs are combinational, with
# the same delay and transition tables.
file mkdir $out/liberty
foreach lib $::env(LPM_LIBS) {
  if {![file readable $lib]} { utl::error FLW 973 "library $lib is missing" }
  if {![catch {exec zgrep -q -E {^\s*memory\s*\(} $lib}]} {
    set channel [open $lib rb]
    if {[file extension $lib] eq ".gz"} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    set arcs [regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational;} text]
    set lib $out/liberty/[regsub {\.gz$} [file tail $lib] {}]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    puts "memory view [file tail $lib]: $arcs clocked output arcs read as combinational"
  }
  read_liberty $lib
}
read_db $::env(LPM_DB)

# every cell but fill, decap and taps needs a view, or its power would be taken as zero
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} { continue }
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  lappend unlinked "[get_full_name $inst] ([$master getName])"
}
if {[llength $unlinked] > 0} {
  utl::error FLW 974 "[llength $unlinked] cells have no library view, among them [join [lrange $unlinked 0 2] {, }]"
}

set spef $::env(LPM_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

foreach sdc $::env(LPM_SDC) { read_sdc $sdc }

# net activity of the simulation
# The simulator's file names the nets of the netlist and not the cell pins, so
# read_saif would annotate only the ports and macro pins. Each net's toggle
# rate and duty are set on the pins of the net instead.
set depth 0
set scope_depth [llength [split $::env(LPM_SAIF_SCOPE) /]]
set activity [dict create]
set channel [open $::env(LPM_SAIF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} { continue }
  if {[regexp {^\(TIMESCALE (.*)\)} $line -> timescale]} { continue }
  if {[regexp {^\((INSTANCE|NET)\M} $line]} { incr depth; continue }
  if {$line eq ")" && $depth > 0} { incr depth -1; continue }
  if {$depth == $scope_depth + 1
      && [regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)} $line -> name low high unknown toggles]} {
    dict set activity [string map {\\ {}} $name] [list $low $high $unknown $toggles]
  }
}
close $channel
if {![info exists timescale] || $timescale ne "1 ps"} { utl::error FLW 969 "the activity file's time unit is not 1 ps" }
if {![info exists duration] || $duration == 0 || [dict size $activity] == 0} {
  utl::error FLW 970 "no net activity in $::env(LPM_SAIF)"
}

set seconds [expr {$duration * 1e-12}]
set unknown_time 0.0
proc rate {record seconds} {
  lassign $record low high unknown toggles
  set known [expr {$low + $high}]
  return [list [expr {$toggles / $seconds}] [expr {$known > 0 ? double($high) / $known : 0.5}]]
}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} { continue }
  set record [dict get $activity $name]
  lassign [rate $record $seconds] density duty
  set unknown_time [expr {$unknown_time + [lindex $record 2]}]
  foreach pin [get_pins -quiet -of_objects $net] { sta::set_power_pin_activity $pin $density $duty }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [dict exists $activity $name]} {
    sta::set_power_input_port_activity $port {*}[rate [dict get $activity $name] $seconds]
  }
}
puts [format "activity: %d nets over %.0f ns, %.2f%% of net time unknown" [dict size $activity] \
  [expr {$duration * 1e-3}] [expr {100.0 * $unknown_time / ($duration * [dict size $activity])}]]

# annotation
# Every signal pin must take its activity from the simulation, or from its clock
# in the shift constraints. Any other pin is listed, and the share allowed is
# LPM_UNANNOTATED_MAX.
set left [open $out/unannotated.txt w]
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} { continue }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} { continue }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ni {user clock}} {
      incr unannotated
      puts $left "[get_full_name $pin]\t[get_full_name [$pin net]]\t$origin"
    }
  }
}
close $left
set annotation [format "signal pins %d, %d without simulated activity (%.2f%%)" $pins $unannotated \
  [expr {$pins > 0 ? 100.0 * $unannotated / $pins : 0.0}]]
puts $annotation
set allowed [expr {$::env(LPM_UNANNOTATED_MAX) * $pins}]
if {$pins == 0 || $unannotated > $allowed} {
  utl::error FLW 971 "$unannotated of $pins signal pins have no simulated activity, more than [expr {int($allowed)}]"
}

# instance power
set table [open $out/instances.tsv.new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0.0 0.0 0.0 0.0}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  set totals [lmap sum $totals value $power { expr {$sum + $value} }]
}
close $table

lassign $totals internal switching leakage total
set summary [open $out/power.rpt w]
puts $summary [format "instances %d, internal %.3f mW, switching %.3f mW, leakage %.3f mW, total %.3f mW" \
  [llength [sta::network_leaf_instances]] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
  [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
puts $summary $annotation
close $summary
puts [exec cat $out/power.rpt]

# A library without power data still gives switching power from its pin
# capacitances, so each part must be above zero, not only the total.
set missing {}
foreach part {internal switching leakage total} {
  if {[set $part] <= 0.0} { lappend missing "$part [set $part] W" }
}
if {[llength $missing] > 0} { utl::error FLW 972 "no power: [join $missing {, }]" }
file rename -force $out/instances.tsv.new $out/instances.tsv
