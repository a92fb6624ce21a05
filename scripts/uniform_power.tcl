read_db $::env(LPM_DB)
set block [ord::get_db_block]

# LPM_TOTAL_MW spread over the placed instances by area, taps left out
# With fillers in the layout the power density is then the same everywhere
# in the rows and over the macros.
set area 0.0
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} { continue }
  set box [$inst getBBox]
  set inst_area [expr {double([$box dx]) * [$box dy]}]
  lappend placed [list [string map {\\ {}} [$inst getName]] [$master getName] $inst_area]
  set area [expr {$area + $inst_area}]
}
set total [expr {$::env(LPM_TOTAL_MW) * 1e-3}]
set channel [open $::env(LPM_OUT) w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach entry $placed {
  lassign $entry name master inst_area
  puts $channel "$name\t$master\t0\t0\t0\t[expr {$total * $inst_area / $area}]"
}
close $channel
utl::info FLW 987 [format "%.2f mW over %d instances, %.0f um2" $::env(LPM_TOTAL_MW) [llength $placed] \
  [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]]
