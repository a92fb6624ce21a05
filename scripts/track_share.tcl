set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set report_file [expr {[info exists ::env(TRACK_SHARE_REPORT)] ? $::env(TRACK_SHARE_REPORT) : "track_share.rpt"}]
set report [open $report_file w]
proc note {line} {
  upvar report report
  puts $report $line
  puts $line
}

# every supply box, via cuts and pads included, as {layer xMin yMin xMax yMax}
set supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          lappend supply [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } else {
        lappend supply [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# routed signal wires, where there are any
# A wire's via is a shape of its own, so its boxes come from the via's definition.
proc via_parts {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  lassign [$shape getViaXY] x y
  set parts {}
  foreach box [$via getBoxes] {
    lappend parts [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $parts
}
# Only M7 and the layers above it are tested on signal shapes, so only those are kept.
set top_number [[$tech findLayer M7] getNumber]
set signal {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      foreach part [via_parts $shape] {
        if {[[$tech findLayer [lindex $part 0]] getNumber] >= $top_number} { lappend signal $part }
      }
    } elseif {[[$shape getTechLayer] getNumber] >= $top_number} {
      lappend signal [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend signal [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# no shape above M7, metal or cut
set above 0
foreach item [concat $supply $signal] {
  if {[[$tech findLayer [lindex $item 0]] getNumber] > $top_number} { incr above }
}
note "shapes above M7: $above"
if {$above > 0} { lappend failures "$above shapes above M7" }

# tracks of a layer inside the core, and how many a set of boxes takes
# A track is taken where a box comes within the layer's spacing of a wire on it,
# counted over the core's length of the track.
proc tracks_of {layer_name} {
  upvar block block core core
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set positions [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  }
  set inside {}
  foreach position $positions {
    if {$position >= $low && $position <= $high} { lappend inside $position }
  }
  return $inside
}
proc taken_share {layer_name boxes spacing} {
  upvar block block core core
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half [expr {[$layer getWidth] / 2}]
  set tracks [tracks_of $layer_name]
  set length [expr {$horizontal ? [$core dx] : [$core dy]}]
  set taken [dict create]
  foreach item $boxes {
    lassign $item name x0 y0 x1 y1
    if {$name ne $layer_name} { continue }
    if {$horizontal} {
      set across0 $y0; set across1 $y1; set along [expr {min($x1, [$core xMax]) - max($x0, [$core xMin])}]
    } else {
      set across0 $x0; set across1 $x1; set along [expr {min($y1, [$core yMax]) - max($y0, [$core yMin])}]
    }
    if {$along <= 0} { continue }
    set wide [expr {($across1 - $across0) > 2 * $half}]
    set keep [expr {$wide ? $spacing : [$layer getSpacing]}]
    foreach track $tracks {
      if {$track + $half + $keep > $across0 && $track - $half - $keep < $across1} {
        dict incr taken $track [expr {$along + 2 * $keep}]
      }
    }
  }
  set total 0.0
  dict for {track used} $taken { set total [expr {$total + min($used, $length)}] }
  return [list [expr {$total / ($length * [llength $tracks])}] [llength $tracks]]
}

# the grid's share of M6 and M7, and what M4 and M6 keep for signals
set wide_spacing [expr {round(0.072 * $dbu)}]
foreach {layer limit} {M6 0.20 M7 0.20} {
  lassign [taken_share $layer $supply $wide_spacing] share count
  note [format "%s grid share %.1f %% of %d tracks (limit %.0f %%)" $layer [expr {100 * $share}] $count [expr {100 * $limit}]]
  if {$share > $limit} { lappend failures "$layer grid share [format %.1f [expr {100 * $share}]] %" }
}
foreach layer {M4 M6} {
  lassign [taken_share $layer $supply $wide_spacing] share count
  note [format "%s tracks left for signals %.1f %%" $layer [expr {100 * (1 - $share)}]]
}

# reserved M7 tracks: every third track from the first, with its width and spacing kept clear
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_first [lindex [$m7_grid getGridX] 0]
set m7_pitch [$m7 getPitchX]
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set intruders 0
foreach item [concat $supply $signal] {
  lassign $item name x0 y0 x1 y1
  if {$name ne "M7"} { continue }
  set first [expr {int(ceil(double($x0 - $keep_out - $m7_first) / (3 * $m7_pitch)))}]
  set last [expr {int(floor(double($x1 + $keep_out - $m7_first) / (3 * $m7_pitch)))}]
  for {set index $first} {$index <= $last} {incr index} {
    set x [expr {$m7_first + 3 * $index * $m7_pitch}]
    if {$x0 < $x + $keep_out && $x1 > $x - $keep_out} {
      incr intruders
      if {$intruders <= 5} { note "M7 shape $x0 $y0 $x1 $y1 within the reserved track at [expr {$x / double($dbu)}] um" }
    }
  }
}
note "M7 shapes within a reserved track: $intruders"
if {$intruders > 0} { lappend failures "$intruders M7 shapes on reserved tracks" }
note "pin shapes and signal shapes on M7 and above: [llength $signal], supply shapes: [llength $supply]"

close $report
set ::track_share_failures $failures
if {[llength $failures] > 0} {
  puts "TRACK SHARE FAIL: [join $failures {; }]"
  if {![info exists ::track_share_keep_going]} { exit 1 }
} else {
  puts "TRACK SHARE PASS"
}
