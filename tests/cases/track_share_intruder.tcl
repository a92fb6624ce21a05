# Puts one VDD strap on a reserved M7 track; the track-share check must then exit 1.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set first [lindex [[$block findTrackGrid $m7] getGridX] 0]
set x [expr {$first + 3 * 100 * [$m7 getPitchX]}]
set half [expr {[$m7 getWidth] / 2}]
set core [$block getCoreArea]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $m7 [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax] STRIPE
source [file join [file dirname [info script]] .. .. scripts track_share.tcl]
