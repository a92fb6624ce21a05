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

define_pdn_grid -name core -voltage_domains CORE

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M6 straps over rails of their own net
# pdngen takes a strap's offset to its centre. Rows are 0.27 um tall and flip,
# so VSS rails lie on even multiples of 0.27 um and VDD rails on odd ones. A
# pitch of 15 rail pairs puts the VSS strap half a pitch above the VDD strap, on
# a VSS rail. The strap stays narrow enough that the rails of the other net at
# its edges keep their own vias.
set row_height 0.27
set m6_width 0.288
set m6_pitch [expr {30 * $row_height}]
set m6_first_vdd [expr {$core_lly + $row_height}]

# M7 straps, one track wide, on tracks that the chip leaves to the block
# Tracks 3k belong to the chip. VDD takes track 1 of a triplet and VSS track 2 of
# the triplet half a strap pitch on, so that no two straps of the block are
# neighbours and every via keeps to its own track.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_first [expr {[lindex [$m7_grid getGridX] 0] / double($dbu)}]
set m7_pitch [expr {[$m7 getPitchX] / double($dbu)}]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set m7_triplets $::env(LAYOUT_M7_TRIPLETS)
set m7_period [expr {3 * $m7_triplets}]
set vdd_track 1
set vss_track [expr {$vdd_track + 3 * ($m7_triplets / 2) + 1}]
proc track_net {track} {
  global layout_pdn
  set period [dict get $layout_pdn period]
  if {($track - [dict get $layout_pdn vdd]) % $period == 0} { return VDD }
  if {($track - [dict get $layout_pdn vss]) % $period == 0} { return VSS }
  return ""
}
global layout_pdn
set layout_pdn [dict create period $m7_period vdd $vdd_track vss $vss_track]

# a strap under every feed point
# VDD is fed at (25 + 50i, 25 + 50j) um and VSS at (50i, 50j) um. Each feed
# column gets a strap of its net on the nearest track that is neither reserved
# nor next to a strap of the other net.
set feed_pitch $::env(LAYOUT_FEED_PITCH)
set feed_tracks {}
foreach {net start} [list VDD [expr {$feed_pitch / 2.0}] VSS $feed_pitch] {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  for {set x $start} {$x < $core_urx} {set x [expr {$x + $feed_pitch}]} {
    if {$x <= $core_llx} { continue }
    set nearest [expr {round(($x - $m7_first) / $m7_pitch)}]
    set chosen ""
    foreach step {0 1 -1 2 -2 3 -3} {
      set track [expr {$nearest + $step}]
      if {$track % 3 == 0} { continue }
      set here [track_net $track]
      if {$here eq $net} { set chosen periodic; break }
      if {$here ne ""} { continue }
      if {[track_net [expr {$track - 1}]] eq $other || [track_net [expr {$track + 1}]] eq $other} { continue }
      set chosen $track
      break
    }
    if {$chosen eq ""} {
      utl::error FLW 950 "no free M7 track for the $net feed column at $x um"
    }
    if {$chosen ne "periodic"} { lappend feed_tracks $net $chosen }
  }
}
utl::info FLW 951 "M7 straps every [expr {$m7_period * $m7_pitch}] um per net, [expr {[llength $feed_tracks] / 2}] feed columns added"

# one set of straps, on the same die-wide pattern, for the core and for each macro
proc add_straps {grid llx lly urx ury {extend {}}} {
  upvar m6_width m6_width m6_pitch m6_pitch m6_first_vdd m6_first_vdd
  upvar m7_first m7_first m7_pitch m7_pitch m7_width m7_width m7_period m7_period
  upvar vdd_track vdd_track vss_track vss_track feed_tracks feed_tracks

  set steps [expr {int(ceil(($lly - $m6_first_vdd) / $m6_pitch - 1e-6))}]
  set vdd_y [expr {$m6_first_vdd + $steps * $m6_pitch}]
  if {$vdd_y - $m6_pitch / 2.0 >= $lly} { set vdd_y [expr {$vdd_y - $m6_pitch}] }
  add_pdn_stripe -grid $grid -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$vdd_y - $lly}] \
    -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -starts_with POWER

  foreach {net track} [list VDD $vdd_track VSS $vss_track] {
    set first [expr {$m7_first + $track * $m7_pitch}]
    set steps [expr {int(ceil(($llx + $m7_width - $first) / ($m7_period * $m7_pitch)))}]
    set x [expr {$first + $steps * $m7_period * $m7_pitch}]
    add_pdn_stripe -grid $grid -layer M7 -width $m7_width -pitch [expr {$m7_period * $m7_pitch}] \
      -offset [expr {$x - $llx}] -nets $net {*}$extend
  }
  foreach {net track} $feed_tracks {
    set x [expr {$m7_first + $track * $m7_pitch}]
    if {$x - $m7_width < $llx || $x + $m7_width > $urx} { continue }
    add_pdn_stripe -grid $grid -layer M7 -width $m7_width -pitch [expr {$urx - $llx}] -number_of_straps 1 \
      -offset [expr {$x - $llx}] -nets $net {*}$extend
  }
}

add_straps core $core_llx $core_lly $core_urx $core_ury -extend_to_boundary
add_pdn_connect -grid core -layers {M6 M7} -fixed_vias VIA67

# macros: each gets the same straps over it, and its M4 stripes join the M7 straps
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set name [$inst getName]
  define_pdn_grid -name "macro_$name" -macro -instances "^$name\$" -voltage_domains CORE -halo 0
  add_straps "macro_$name" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  add_pdn_connect -grid "macro_$name" -layers {M4 M7}
  add_pdn_connect -grid "macro_$name" -layers {M6 M7} -fixed_vias VIA67
}

# untrimmed, so that the straps reach the rails beyond the last M6 strap
pdngen -skip_trim

# close the gaps that pdngen leaves where a macro's straps meet the core's
# Both grids lay the same pattern, so each strap stops a few nanometres short of
# its continuation at the macro edge. Collinear pieces of one net closer than
# 0.2 um are joined.
set joined 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set vertical [expr {$layer_name eq "M7"}]
    set pieces [dict create]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
        if {$vertical} {
          dict lappend pieces "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
        } else {
          dict lappend pieces "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
        }
      }
    }
    dict for {across spans} $pieces {
      lassign $across low high
      set spans [lsort -integer -index 0 $spans]
      for {set index 1} {$index < [llength $spans]} {incr index} {
        set end [lindex $spans [expr {$index - 1}] 1]
        set start [lindex $spans $index 0]
        if {$start > $end && $start - $end < 0.2 * $dbu} {
          if {$vertical} {
            odb::dbSBox_create $swire $layer $low $end $high $start STRIPE
          } else {
            odb::dbSBox_create $swire $layer $end $low $start $high STRIPE
          }
          incr joined
        }
      }
    }
  }
}
utl::info FLW 952 "$joined strap gaps at macro edges closed"

# rails join the grid in a second pass over the finished wires
# Rails under an M6 strap of their own net join it there, the others join the
# M7 straps that cross them.
pdngen -reset
define_pdn_grid -existing -name rails
add_pdn_connect -grid rails -layers {M1 M7}
add_pdn_connect -grid rails -layers {M1 M6}
