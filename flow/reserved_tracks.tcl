set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# reserved M7 tracks
# Every third M7 track from the first one is the chip's. A routing obstruction as
# wide as the track's wire keeps block wires a full spacing away, and leaves the
# two tracks between free.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set track_x [lindex [$m7_grid getGridX] 0]
set track_pitch [$m7 getPitchX]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set x $track_x} {$x < [$die xMax]} {incr x [expr {3 * $track_pitch}]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
utl::info FLW 941 "$reserved reserved M7 tracks obstructed, first at [expr {$track_x / double($dbu)}] um"
