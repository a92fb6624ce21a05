# Puts a signal wire, a via, a supply strap and a wide pin of the block within reserved M7 tracks, with
# two wires and a pin on the free tracks as controls; the check must flag exactly the first four.
source [file join [file dirname [info script]] layout_expect.tcl]
set m7 [$tech findLayer M7]
set pitch [$m7 getPitchX]
set half [expr {[$m7 getWidth] / 2}]
set first [lindex [[$block findTrackGrid $m7] getGridX] 0]
proc track {index} { return [expr {$::first + $index * $::pitch}] }
set y0 [expr {[$core yMin] + 20 * $dbu}]
set y1 [expr {[$core yMin] + 60 * $dbu}]

# on reserved track 300, and an M6 wire ending in a via under reserved track 600
case_wire layout_case_reserved_wire M7 [track 300] $y0 [track 300] $y1
case_wire layout_case_reserved_via M6 [expr {[track 600] - 2 * $dbu}] $y0 [track 600] $y0 VIA67

# a VDD strap on reserved track 900
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $m7 [expr {[track 900] - $half}] $y0 [expr {[track 900] + $half}] $y1 STRIPE

# a pin 0.040 um wide, 0.040 um east of a reserved wire: its width asks for the wide spacing of 0.072 um
# (no shape wider than 0.032 um fits between two reserved tracks), and a control pin of minimum width on a free track
proc case_pin {port x width} {
  set bpin [odb::dbBPin_create [$::block findBTerm $port]]
  set y [expr {[$::core yMin] + 80 * $::dbu}]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M7] $x $y [expr {$x + $width}] [expr {$y + $::dbu}]
  $bpin setPlacementStatus PLACED
}
case_pin lkp_ready [expr {[track 1200] + $half + 40}] 40
case_pin res_hit [expr {[track 1801] - $half}] [expr {2 * $half}]

# minimum-width wires on the free tracks 1501 and 1502
case_wire layout_case_free_east M7 [track 1501] $y0 [track 1501] $y1
case_wire layout_case_free_west M7 [track 1502] $y0 [track 1502] $y1

expect_findings reserved_tracks {
  {{reserved M7 tracks empty} {^signal wire layout_case_reserved_wire}}
  {{reserved M7 tracks empty} {^signal via layout_case_reserved_via}}
  {{reserved M7 tracks empty} {^special wire VDD .* within the reserved track}}
  {{reserved M7 tracks empty} {^pin pin lkp_ready}}
} {
  {{reserved M7 tracks empty} {layout_case_free|res_hit}}
}
