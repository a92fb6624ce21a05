set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitchY] / double($dbu)}]
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$origin + $steps * $step}]]
}
proc snap_x {x direction} { return [snap $x $::layout_core_llx $::layout_site_width $direction] }
proc snap_y {y direction} { return [snap $y 0.0 $::layout_m4_pitch $direction] }
set ::layout_core_llx $core_llx
set ::layout_site_width $site_width
set ::layout_m4_pitch $m4_pitch
proc find_macros_by {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 920 "[$inst getName] at $x $y $orient"
}
proc env_or {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

# Trial floorplans for the power density, set by LAYOUT_TRIAL_* settings.
# Leaf row: compact (the released row, at LAYOUT_TRIAL_LEAF_X of the free width
# or LAYOUT_TRIAL_LEAF_EAST_INSET um from the east edge) or spread (four
# facing pairs and a single across the width, equal strips between them), at
# LAYOUT_TRIAL_LEAF_Y of the free height. Level-1 pair: corner (stacked at the
# north-east corner, LAYOUT_TRIAL_LEVEL1_INSET um in from the east edge),
# facing (across a channel of LAYOUT_TRIAL_LEVEL1_CHANNEL um of rows, centred
# at LAYOUT_TRIAL_LEVEL1_CENTER of the width and LAYOUT_TRIAL_LEVEL1_Y of the
# height) or stacked (centred there).

set leaf_order {}
foreach part {keya keyb span} {
  foreach bank {0 1 2} {
    lappend leaf_order [lindex [find_macros_by fakeram_256x128 "u_leaf_ram_b${bank}_${part}\[./\]u_macro\$"] 0]
  }
}
set leaf_master [[lindex $leaf_order 0] getMaster]
set leaf_width [expr {[$leaf_master getWidth] / double($dbu)}]
set leaf_height [expr {[$leaf_master getHeight] / double($dbu)}]
set leaf_channel $::env(LAYOUT_LEAF_CHANNEL)
set leaf_y [snap_y [expr {$core_lly + [env_or LAYOUT_TRIAL_LEAF_Y 0.0] * ($core_ury - $core_lly - $leaf_height)}] up]
set style [env_or LAYOUT_TRIAL_LEAF_STYLE spread]
if {$style eq "compact"} {
  # west macro R0 behind its own channel, then MY and R0 pairs back to back
  set row_width [expr {9 * $leaf_width + 5 * $leaf_channel + 4 * $site_width}]
  set x [expr {$core_llx + [env_or LAYOUT_TRIAL_LEAF_X 1.0] * ($core_urx - $core_llx - $row_width) + $leaf_channel}]
  if {[info exists ::env(LAYOUT_TRIAL_LEAF_EAST_INSET)]} { set x [expr {$core_urx - $::env(LAYOUT_TRIAL_LEAF_EAST_INSET) - $row_width + $leaf_channel}] }
  set x [snap_x $x up]
  for {set index 0} {$index < 9} {incr index} {
    set orient [expr {$index % 2 == 1 ? "MY" : "R0"}]
    put_macro [lindex $leaf_order $index] $x $leaf_y $orient
    set gap [expr {$index % 2 == 0 ? $site_width : $leaf_channel}]
    set x [snap_x [expr {$x + $leaf_width + $gap}] up]
  }
} else {
  set units {pair pair single pair pair}
  set units_width 0.0
  foreach unit $units { set units_width [expr {$units_width + ($unit eq "pair" ? 2 * $leaf_width : $leaf_width) + $leaf_channel}] }
  set strip [expr {($core_urx - $core_llx - $units_width) / ([llength $units] + 1)}]
  set x $core_llx
  set index 0
  foreach unit $units {
    set x [expr {$x + $strip}]
    if {$unit eq "pair"} {
      set west [snap_x $x up]
      set east [snap_x [expr {$west + $leaf_width + $leaf_channel}] up]
      put_macro [lindex $leaf_order $index] $west $leaf_y MY
      put_macro [lindex $leaf_order [expr {$index + 1}]] $east $leaf_y R0
      incr index 2
      set x [expr {$east + $leaf_width}]
    } else {
      set west [snap_x [expr {$x + $leaf_channel}] up]
      put_macro [lindex $leaf_order $index] $west $leaf_y R0
      incr index
      set x [expr {$west + $leaf_width}]
    }
  }
}

# level-1 pair
set level1 {}
foreach index {0 1} { lappend level1 [lindex [find_macros_by fakeram7_64x256 "u_level1_ram${index}\[./\]u_macro\$"] 0] }
set level1_master [[lindex $level1 0] getMaster]
set level1_width [expr {[$level1_master getWidth] / double($dbu)}]
set level1_height [expr {[$level1_master getHeight] / double($dbu)}]
set level1_style [env_or LAYOUT_TRIAL_LEVEL1_STYLE facing]
set cy [expr {$core_lly + [env_or LAYOUT_TRIAL_LEVEL1_Y 0.75] * ($core_ury - $core_lly)}]
set cx [expr {$core_llx + [env_or LAYOUT_TRIAL_LEVEL1_CENTER 0.53] * ($core_urx - $core_llx)}]
if {$level1_style eq "corner"} {
  # stacked at the east edge, flush north, pins west, moved west by LAYOUT_TRIAL_LEVEL1_INSET um
  set inset [env_or LAYOUT_TRIAL_LEVEL1_INSET 0.0]
  set x [snap_x [expr {$core_urx - $level1_width - $inset}] down]
  set north [snap_y [expr {$core_ury - $level1_height}] down]
  set south [snap_y [expr {$north - 2.16 - $level1_height}] down]
  put_macro [lindex $level1 0] $x $south R0
  put_macro [lindex $level1 1] $x $north R0
} elseif {$level1_style eq "facing"} {
  set channel [env_or LAYOUT_TRIAL_LEVEL1_CHANNEL 50.0]
  set y [snap_y [expr {$cy - $level1_height / 2.0}] down]
  set west_orient [env_or LAYOUT_TRIAL_LEVEL1_WEST_ORIENT MY]
  set west_y $y
  if {$west_orient in {R180 MX}} {
    # a flipped macro's pins land on the M4 tracks when its origin sits at 2 t - H modulo the pitch
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set track0 [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
    set shift [expr {fmod(2 * $track0 - $level1_height, $m4_pitch)}]
    if {$shift < 0} { set shift [expr {$shift + $m4_pitch}] }
    set west_y [format %.3f [expr {$y + $shift}]]
  }
  put_macro [lindex $level1 0] [snap_x [expr {$cx - $channel / 2.0 - $level1_width}] down] $west_y $west_orient
  put_macro [lindex $level1 1] [snap_x [expr {$cx + $channel / 2.0}] up] $y R0
} else {
  # stacked, pins west, 2.16 um apart, centred on (cx, cy)
  set x [snap_x [expr {$cx - $level1_width / 2.0}] down]
  set south [snap_y [expr {$cy - 1.08 - $level1_height}] down]
  set north [snap_y [expr {$cy + 1.08}] up]
  put_macro [lindex $level1 0] $x $south R0
  put_macro [lindex $level1 1] $x $north R0
}

# queue under the update link pins, pins facing west
set queue [lindex [find_macros_by fakeregfile_64x64 {u_queue[./]u_regfile[./]u_macro$}] 0]
set update_x {}
foreach bterm [$block getBTerms] {
  if {[string match upd_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] placed px py
    if {$placed} { lappend update_x [expr {$px / double($dbu)}] }
  }
}
set update_center [expr {([tcl::mathfunc::min {*}$update_x] + [tcl::mathfunc::max {*}$update_x]) / 2.0}]
set queue_width [expr {[[$queue getMaster] getWidth] / double($dbu)}]
set queue_height [expr {[[$queue getMaster] getHeight] / double($dbu)}]
put_macro $queue [snap_x [expr {$update_center - $queue_width / 2.0}] down] [snap_y [expr {$core_ury - $queue_height}] down] R0
