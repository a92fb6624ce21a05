set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails
# Rail k lies at core_lly + k rows. A row in R0 has VSS at its foot, so with the
# first row in R0 the even rails are VSS and the odd ones VDD.
set first_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [[$first_row getBBox] yMin]} { set first_row $row }
}
set row_height [expr {[[$first_row getSite] getHeight] / double($dbu)}]
set even_net [expr {[$first_row getOrient] eq "R0" ? "VSS" : "VDD"}]
set rail_count [expr {int(round(($core_ury - $core_lly) / $row_height))}]
proc rail_net {rail} {
  upvar #0 layout_even_net even_net
  set other [expr {$even_net eq "VSS" ? "VDD" : "VSS"}]
  return [expr {$rail % 2 == 0 ? $even_net : $other}]
}
set ::layout_even_net $even_net

# feed points
# VDD is fed at (LAYOUT_FEED_VDD_X + 50i, LAYOUT_FEED_VDD_Y + 50j) um and VSS
# half a pitch away in both directions, wherever they fall inside the core.
set feed_pitch $::env(LAYOUT_FEED_PITCH)
set vdd_x $::env(LAYOUT_FEED_VDD_X)
set vdd_y $::env(LAYOUT_FEED_VDD_Y)
set vss_x [expr {fmod($vdd_x + $feed_pitch / 2.0, $feed_pitch)}]
set vss_y [expr {fmod($vdd_y + $feed_pitch / 2.0, $feed_pitch)}]
set feeds {}
foreach {net x0 y0} [list VDD $vdd_x $vdd_y VSS $vss_x $vss_y] {
  for {set x $x0} {$x < $core_urx} {set x [expr {$x + $feed_pitch}]} {
    if {$x <= $core_llx} { continue }
    for {set y $y0} {$y < $core_ury} {set y [expr {$y + $feed_pitch}]} {
      if {$y <= $core_lly} { continue }
      lappend feeds [list $net $x $y]
    }
  }
}

# M6 straps over rails of their own net
# A strap lies over every LAYOUT_M6_PITCH_ROWS-th rail of its net, half a pitch
# from the other net's, and stays narrow enough that the rails of the other net
# at its edges keep their stacks. The strap of a feed's net nearest the feed row
# moves to the rail of that net nearest the feed, so that the feed lands on a
# crossing of its own M6 and M7 straps.
set m6_width $::env(LAYOUT_M6_WIDTH)
set m6_rows $::env(LAYOUT_M6_PITCH_ROWS)
set m6_rails {}
set feed_rails {}
for {set row [expr {$m6_rows / 2}]} {$row < $rail_count - 1} {incr row $m6_rows} {
  lappend m6_rails $row [expr {$row + $m6_rows / 2 + ($m6_rows / 2) % 2 - 1}]
}
foreach feed $feeds {
  lassign $feed net x y
  set rail [expr {int(round(($y - $core_lly) / $row_height))}]
  if {[rail_net $rail] ne $net} {
    set rail [expr {$y - $core_lly > $rail * $row_height ? $rail + 1 : $rail - 1}]
  }
  set rail [expr {max(2, min($rail_count - 3, $rail))}]
  set nearest ""
  for {set index 0} {$index < [llength $m6_rails]} {incr index} {
    set candidate [lindex $m6_rails $index]
    if {[rail_net $candidate] ne $net} { continue }
    if {$nearest eq "" || abs($candidate - $rail) < abs([lindex $m6_rails $nearest] - $rail)} { set nearest $index }
  }
  lset m6_rails $nearest $rail
  lappend feed_rails $rail
}
# a strap of the other net that a feed strap comes too close to moves three rails away from it
foreach rail $feed_rails {
  for {set index 0} {$index < [llength $m6_rails]} {incr index} {
    set candidate [lindex $m6_rails $index]
    if {[rail_net $candidate] eq [rail_net $rail] || abs($candidate - $rail) >= 3} { continue }
    lset m6_rails $index [expr {$candidate < $rail ? $rail - 3 : $rail + 3}]
  }
}
set m6_straps {}
foreach rail $m6_rails {
  set y [expr {$core_lly + $rail * $row_height}]
  if {$y - $m6_width / 2.0 < $core_lly || $y + $m6_width / 2.0 > $core_ury} { continue }
  lappend m6_straps [list [rail_net $rail] $y]
}

# M7 straps, one track wide, on tracks that the chip leaves to the block
# Tracks 3k belong to the chip. Every LAYOUT_M7_PERIOD tracks hold
# LAYOUT_M7_STRAPS straps of each net, spread evenly over the free tracks with
# the nets alternating, and a feed's net takes the free track nearest the feed.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_first [expr {[lindex [$m7_grid getGridX] 0] / double($dbu)}]
set m7_pitch [expr {[$m7 getPitchX] / double($dbu)}]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set m7_period $::env(LAYOUT_M7_PERIOD)
set m7_straps $::env(LAYOUT_M7_STRAPS)
set free_in_period {}
for {set track 0} {$track < $m7_period} {incr track} {
  if {$track % 3 != 0} { lappend free_in_period $track }
}
proc strap_pattern {free_in_period straps} {
  set slots [expr {2 * $straps}]
  set pattern [dict create]
  for {set slot 0} {$slot < $slots} {incr slot} {
    set index [expr {int(($slot + 0.5) * [llength $free_in_period] / $slots)}]
    dict set pattern [lindex $free_in_period $index] [expr {$slot % 2 == 0 ? "VDD" : "VSS"}]
  }
  return $pattern
}
# East of LAYOUT_EAST_X um, where the macros and most of the logic draw their
# current, the period holds LAYOUT_M7_STRAPS_EAST straps of each net.
set east_x $::env(LAYOUT_EAST_X)
set pattern [strap_pattern $free_in_period $m7_straps]
set pattern_east [strap_pattern $free_in_period $::env(LAYOUT_M7_STRAPS_EAST)]
set first_track [expr {int(ceil(($core_llx + $m7_width - $m7_first) / $m7_pitch))}]
set last_track [expr {int(floor(($core_urx - $m7_width - $m7_first) / $m7_pitch))}]
set strap_net [dict create]
for {set track $first_track} {$track <= $last_track} {incr track} {
  set phase [expr {$track % $m7_period}]
  set chosen [expr {$m7_first + $track * $m7_pitch < $east_x ? $pattern : $pattern_east}]
  if {[dict exists $chosen $phase]} { dict set strap_net $track [dict get $chosen $phase] }
}

# a strap under every feed column
# The feed's strap replaces the nearest strap of its net, so that the share
# stays that of the pattern. A strap of the other net on that track or next to
# it moves to the nearest free track two or more tracks away.
set feed_columns {}
foreach feed $feeds {
  lassign $feed net x y
  if {[lsearch -exact $feed_columns [list $net $x]] < 0} { lappend feed_columns [list $net $x] }
}
set feed_tracks [dict create]
foreach column $feed_columns {
  lassign $column net x
  set nearest [expr {round(($x - $m7_first) / $m7_pitch)}]
  set chosen ""
  foreach step {0 1 -1 2 -2} {
    set track [expr {$nearest + $step}]
    if {$track % 3 == 0 || $track < $first_track || $track > $last_track} { continue }
    if {$chosen eq "" || abs($m7_first + $track * $m7_pitch - $x) < abs($m7_first + $chosen * $m7_pitch - $x)} {
      set chosen $track
    }
  }
  if {$chosen eq ""} { utl::error FLW 950 "no free M7 track for the $net feed column at $x um" }
  dict set feed_tracks $chosen $net
  if {[dict exists $strap_net $chosen] && [dict get $strap_net $chosen] eq $net} { continue }
  set moved ""
  for {set distance 1} {$distance <= $m7_period && $moved eq ""} {incr distance} {
    foreach track [list [expr {$chosen - $distance}] [expr {$chosen + $distance}]] {
      if {[dict exists $strap_net $track] && [dict get $strap_net $track] eq $net && ![dict exists $feed_tracks $track]} {
        dict unset strap_net $track
        set moved $track
        break
      }
    }
  }
  dict set strap_net $chosen $net
}
dict for {feed_track net} $feed_tracks {
  foreach track [list [expr {$feed_track - 1}] [expr {$feed_track + 1}]] {
    if {![dict exists $strap_net $track] || [dict get $strap_net $track] eq $net} { continue }
    set other [dict get $strap_net $track]
    dict unset strap_net $track
    for {set distance 2} {$distance < $m7_period} {incr distance} {
      set found ""
      foreach candidate [list [expr {$feed_track - $distance}] [expr {$feed_track + $distance}]] {
        if {$candidate % 3 == 0 || [dict exists $strap_net $candidate]} { continue }
        if {$candidate < $first_track || $candidate > $last_track} { continue }
        set found $candidate
        break
      }
      if {$found ne ""} { dict set strap_net $found $other; break }
    }
  }
}

# tap straps
# Only some straps carry the stacked vias down to the rails and to the macros'
# M4 stripes, one of each net every LAYOUT_TAP_PITCH um (LAYOUT_TAP_PITCH_EAST
# east of LAYOUT_EAST_X um), so that the stacks keep
# their landing pads out of most of the M2 to M6 tracks. No tap strap runs
# within LAYOUT_PIN_KEEPOUT um of a macro's pin edge, and the leaf pin channels
# have no rows, so no stack stands in a pin channel.
set keepout $::env(LAYOUT_PIN_KEEPOUT)
set banned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  set pin_x [expr {([$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]) / double($dbu)}]
  lappend banned [list [expr {$pin_x - $keepout}] [expr {$pin_x + $keepout}]]
}
set tap_targets {}
foreach {low high tap_pitch} [list $core_llx $east_x $::env(LAYOUT_TAP_PITCH) $east_x $core_urx $::env(LAYOUT_TAP_PITCH_EAST)] {
  foreach {net offset} [list VDD [expr {$tap_pitch / 4.0}] VSS [expr {3.0 * $tap_pitch / 4.0}]] {
    for {set x [expr {max($low, $core_llx) + $offset}]} {$x < min($high, $core_urx)} {set x [expr {$x + $tap_pitch}]} {
      lappend tap_targets $net $x
    }
  }
}
set tap_tracks [dict create]
foreach {net x} $tap_targets {
  set best ""
  dict for {track strap} $strap_net {
    if {$strap ne $net} { continue }
    set strap_x [expr {$m7_first + $track * $m7_pitch}]
    set clear 1
    foreach band $banned {
      if {$strap_x > [lindex $band 0] && $strap_x < [lindex $band 1]} { set clear 0 }
    }
    if {!$clear} { continue }
    if {$best eq "" || abs($strap_x - $x) < abs($m7_first + $best * $m7_pitch - $x)} { set best $track }
  }
  if {$best ne ""} { dict set tap_tracks $best $net }
}
# every macro gets at least one tap strap of each net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set low [expr {[$box xMin] / double($dbu) + $keepout}]
  set high [expr {[$box xMax] / double($dbu) - $keepout}]
  foreach net {VDD VSS} {
    set have 0
    dict for {track strap} $tap_tracks {
      set strap_x [expr {$m7_first + $track * $m7_pitch}]
      if {$strap eq $net && $strap_x > $low && $strap_x < $high} { set have 1 }
    }
    if {$have} { continue }
    set center [expr {($low + $high) / 2.0}]
    set best ""
    dict for {track strap} $strap_net {
      set strap_x [expr {$m7_first + $track * $m7_pitch}]
      if {$strap ne $net || $strap_x <= $low || $strap_x >= $high} { continue }
      if {$best eq "" || abs($strap_x - $center) < abs($m7_first + $best * $m7_pitch - $center)} { set best $track }
    }
    if {$best eq ""} { utl::error FLW 953 "no $net strap crosses [$inst getName]" }
    dict set tap_tracks $best $net
  }
}
utl::info FLW 951 [format "M6 straps %d, M7 straps %d (%d carry stacks), %d feed columns" \
  [llength $m6_straps] [dict size $strap_net] [dict size $tap_tracks] [dict size $feed_tracks]]

# core grid: rails, M6 straps, tap straps
# Only the tap straps go in here, the others join after the stacks are made.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
foreach strap $m6_straps {
  lassign $strap net y
  add_pdn_stripe -grid core -layer M6 -width $m6_width -nets $net -pitch [expr {$core_ury - $core_lly}] \
    -number_of_straps 1 -offset [expr {$y - $core_lly}] -extend_to_boundary
}
set mesh_tracks {}
dict for {track net} $strap_net {
  set x [expr {$m7_first + $track * $m7_pitch}]
  if {[dict exists $tap_tracks $track]} {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -nets $net -pitch [expr {$core_urx - $core_llx}] \
      -number_of_straps 1 -offset [expr {$x - $core_llx}] -extend_to_boundary
  } else {
    lappend mesh_tracks $track $net
  }
}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(LAYOUT_V6_CUT_PITCH)

pdngen -skip_trim

# rails and macros join the tap straps in a second pass over the finished wires
# A rail under an M6 strap of its own net joins the strap by single stacks every
# LAYOUT_RAIL_VIA_PITCH um. Without the split, pdngen lays one via as long as
# the row, whose M3 and M5 pads wall off those layers.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name rails
add_pdn_connect -grid rails -layers {M1 M7} -fixed_vias {M2_M1 VIA23 VIA34 VIA45 VIA56 VIA67}
add_pdn_connect -grid rails -layers {M4 M7} -fixed_vias {VIA45 VIA56 VIA67}
add_pdn_connect -grid rails -layers {M1 M6} -split_cuts [list M2 $::env(LAYOUT_RAIL_VIA_PITCH) M3 $::env(LAYOUT_RAIL_VIA_PITCH) M4 $::env(LAYOUT_RAIL_VIA_PITCH) M5 $::env(LAYOUT_RAIL_VIA_PITCH)]
pdngen

# stack pads as bars along the track
# The tap stacks take the kit's single-track vias, but pdngen squares their M4
# and M6 minimum-area pads (46 and 54 nm), which cover two or three horizontal
# tracks at every stack of a column. A bar one wire wide and as long as the
# minimum area needs covers one track, or two where the rail falls between
# tracks, which keeps the columns out of the router's way.
foreach {layer_name side} {M4 46 M6 54} {
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set length [expr {2 * int(ceil([$layer getArea] / double($width) / 2.0))}]
  set count 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
        if {[$box getDX] != $side || [$box getDY] != $side} { continue }
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer [expr {$center_x - $length / 2}] [expr {$center_y - $width / 2}] \
          [expr {$center_x + $length / 2}] [expr {$center_y + $width / 2}] $shape
        incr count
      }
    }
  }
  utl::info FLW 955 "$count $layer_name stack pads laid as [expr {$length * 1000 / $dbu}] x [expr {$width * 1000 / $dbu}] nm bars"
}

# mesh straps
# These join the M6 straps only. pdngen makes them in a pass of their own, so
# that the rails and macros see none of them.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE
foreach {track net} $mesh_tracks {
  set x [expr {$m7_first + $track * $m7_pitch}]
  add_pdn_stripe -grid mesh -layer M7 -width $m7_width -nets $net -pitch [expr {$core_urx - $core_llx}] \
    -number_of_straps 1 -offset [expr {$x - $core_llx}] -extend_to_boundary
}
add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch $::env(LAYOUT_V6_CUT_PITCH)
pdngen -skip_trim -dont_add_pins
