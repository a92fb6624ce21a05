set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# x on the site grid, y on the M4 track grid so that the west-edge pins sit on tracks
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitchY] / double($dbu)}]
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$origin + $steps * $step}]]
}
proc snap_x {x direction} {
  return [snap $x $::layout_core_llx $::layout_site_width $direction]
}
proc snap_y {y direction} {
  return [snap $y 0.0 $::layout_m4_pitch $direction]
}
set ::layout_core_llx $core_llx
set ::layout_site_width $site_width
set ::layout_m4_pitch $m4_pitch

proc find_macros_by {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 920 "[$inst getName] at $x $y $orient"
}

# leaf row
# Parts keya, keyb, span from west to east, banks 0, 1, 2 within a part. All
# nine macros share the address, each part's three macros share their write
# data, and the bank select is made for each part before its corrector, so a
# part's nets stay within its own group. The west macro faces the root strip
# and the other eight face each other in pairs across a pin channel.
# Back-to-back edges carry no pins and stand at least one site apart, since
# the M4 obstructions of two macros closer than that break the M4 spacing.
set leaf_order {}
foreach part {keya keyb span} {
  foreach bank {0 1 2} {
    set found [find_macros_by fakeram_256x128 "u_leaf_ram_b${bank}_${part}\[./\]u_macro\$"]
    if {[llength $found] != 1} {
      utl::error FLW 921 "expected one leaf macro for bank $bank $part, found [llength $found]"
    }
    lappend leaf_order [lindex $found 0]
  }
}
set leaf_master [[lindex $leaf_order 0] getMaster]
set leaf_width [expr {[$leaf_master getWidth] / double($dbu)}]
set leaf_channel $::env(LAYOUT_LEAF_CHANNEL)

set leaf_x {}
set x [snap_x [expr {$core_urx - $leaf_width}] down]
for {set index 8} {$index >= 0} {incr index -1} {
  set leaf_x [linsert $leaf_x 0 $x]
  set gap [expr {$index % 2 == 0 ? $leaf_channel : $site_width}]
  set x [snap_x [expr {$x - $gap - $leaf_width}] down]
}
set leaf_y [snap_y $core_lly up]
for {set index 0} {$index < 9} {incr index} {
  set orient [expr {$index % 2 == 1 ? "MY" : "R0"}]
  put_macro [lindex $leaf_order $index] [lindex $leaf_x $index] $leaf_y $orient
}

# level-1 pair stacked at the east edge, pins facing west
# Their users, the compare and the updater, stand west of the pair, so no
# level-1 net crosses a macro. The pair flush with the north and east edges
# leaves no strip of rows cut off behind it.
set level1 {}
foreach index {0 1} {
  set found [find_macros_by fakeram7_64x256 "u_level1_ram${index}\[./\]u_macro\$"]
  if {[llength $found] != 1} {
    utl::error FLW 922 "expected one level-1 macro $index, found [llength $found]"
  }
  lappend level1 [lindex $found 0]
}
set level1_master [[lindex $level1 0] getMaster]
set level1_width [expr {[$level1_master getWidth] / double($dbu)}]
set level1_height [expr {[$level1_master getHeight] / double($dbu)}]
set level1_x [snap_x [expr {$core_urx - $level1_width}] down]
set level1_north [snap_y [expr {$core_ury - $level1_height}] down]
set level1_south [snap_y [expr {$level1_north - $::env(LAYOUT_LEVEL1_GAP) - $level1_height}] down]
put_macro [lindex $level1 0] $level1_x $level1_south R0
put_macro [lindex $level1 1] $level1_x $level1_north R0

# queue under the update link pins, pins facing west
set queue [find_macros_by fakeregfile_64x64 {u_queue[./]u_regfile[./]u_macro$}]
if {[llength $queue] != 1} {
  utl::error FLW 923 "expected one queue macro, found [llength $queue]"
}
set queue [lindex $queue 0]
set update_x {}
foreach bterm [$block getBTerms] {
  if {[string match upd_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] placed px py
    if {$placed} { lappend update_x [expr {$px / double($dbu)}] }
  }
}
if {[llength $update_x] == 0} {
  utl::error FLW 924 "update link pins are not placed yet"
}
set update_center [expr {([tcl::mathfunc::min {*}$update_x] + [tcl::mathfunc::max {*}$update_x]) / 2.0}]
set queue_width [expr {[[$queue getMaster] getWidth] / double($dbu)}]
set queue_height [expr {[[$queue getMaster] getHeight] / double($dbu)}]
put_macro $queue [snap_x [expr {$update_center - $queue_width / 2.0}] down] \
  [snap_y [expr {$core_ury - $queue_height}] down] R0

