# Widens the grid on M6 by a 6 um VSS strap across the core; the layout check must find the M6 share above 20 %.
source [file join [file dirname [info script]] layout_expect.tcl]
set m6 [$tech findLayer M6]
set swire [lindex [[$block findNet VSS] getSWires] 0]
set y [expr {[$core yMin] + 100 * $dbu}]
odb::dbSBox_create $swire $m6 [$core xMin] $y [$core xMax] [expr {$y + 6 * $dbu}] STRIPE

expect_findings grid_share {
  {{grid within 20 % of the M6 and M7 tracks} {^M6 grid share (2[0-9]|[3-9][0-9])\.[0-9] %}}
} {
  {{grid within 20 % of the M6 and M7 tracks} {^M7 grid share}}
}
