set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

proc place_row {names layer edge start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set side_pitch 1.44
set top_pitch 0.768

# west: lookup in, core clock and reset
set west [concat lkp_valid [port_bits lkp_key*] clk_core rst_core_n [port_bits lkp_tag*] lkp_ready]
set west_start [expr {($core_lly + $core_ury) / 2.0 - ([llength $west] - 1) * $side_pitch / 2.0}]
place_row $west M4 west $west_start $side_pitch

# east: result, centred on the band above the leaf row
set leaf_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set leaf_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    break
  }
}
set east [concat res_valid [port_bits res_tag*] [port_bits res_next_hop*] res_hit res_corrected res_uncorrectable]
set east_center [expr {($core_lly + $leaf_height + $core_ury) / 2.0}]
place_row $east M4 east [expr {$east_center - ([llength $east] - 1) * $side_pitch / 2.0}] $side_pitch

# north: update link, control clock and reset, register port, ending 4 um short of the east corner
set north [concat upd_valid [port_bits upd_data*] upd_ready clk_ctl rst_ctl_n \
  reg_req reg_write [port_bits reg_addr*] [port_bits reg_wdata*] reg_ack [port_bits reg_rdata*]]
set north_start [expr {$core_urx - 4.0 - ([llength $north] - 1) * $top_pitch}]
place_row $north M5 north $north_start $top_pitch

# south: test controls under the root strip, one scan pair per eighth of the edge
place_row {scan_en test_mode} M5 south [expr {$core_llx + 6.0}] 2.0
set eighth [expr {($core_urx - $core_llx) / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$core_llx + ($chain + 0.5) * $eighth}]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 south $x 1.0
}

# every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} { continue }
  if {![lindex [$bterm getFirstPinLocation] 0]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 930 "ports without a pin: $unplaced"
}
