set block [ord::get_db_block]
set core [$block getCoreArea]

# cells that global placement left in a keep-out or on a macro
# The placer spreads to a density target and lets a few cells overlap a
# blockage or a macro. Each goes to the nearest free spot just outside, which
# the legalizer then snaps to a site. Cells in the leaf row (its macros and
# pin channels, which start within a row of the south edge) go north only, to
# the leaf stage above the row. Left to the nearest edge, the bank muxes of the
# west channel and those left on the leaf macros ended in a column west of the
# row, some 70 um from the stage that reads them.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set obstacles [concat $keepouts $macros]
set leaf_row_bottom [expr {[$core yMin] + [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# from a keep-out edge on through any keep-out that touches it
proc step_out {x y width height keepout direction keepouts} {
  for {set hop 0} {$hop < 8} {incr hop} {
    lassign $keepout x0 y0 x1 y1
    switch $direction {
      west  { set x [expr {$x0 - $width}] }
      east  { set x [expr {$x1 + $width}] }
      south { set y [expr {$y0 - $height}] }
      north { set y [expr {$y1 + $height}] }
    }
    set next ""
    foreach box $keepouts {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { set next $box }
    }
    if {$next eq ""} { return [list $x $y] }
    set keepout $next
  }
  return [list $x $y]
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} { continue }
  set box [$inst getBBox]
  set width [$box dx]
  set height [$box dy]
  set x [expr {[$box xMin] + $width / 2}]
  set y [expr {[$box yMin] + $height / 2}]
  if {![inside $x $y $obstacles]} { continue }
  set best ""
  foreach keepout $obstacles {
    lassign $keepout x0 y0 x1 y1
    if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} { continue }
    set directions [expr {$y0 < $leaf_row_bottom ? "north" : "west east south north"}]
    foreach direction $directions {
      lassign [step_out $x $y $width $height $keepout $direction $obstacles] spot_x spot_y
      if {$spot_x < [$core xMin] || $spot_x > [$core xMax] || $spot_y < [$core yMin] || $spot_y > [$core yMax]} { continue }
      if {[inside $spot_x $spot_y $obstacles]} { continue }
      set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spot_x $spot_y] }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 946 "[$inst getName] is in a keep-out or on a macro with no free edge near it"
    continue
  }
  lassign $best distance spot_x spot_y
  $inst setLocation [expr {$spot_x - $width / 2}] [expr {$spot_y - $height / 2}]
  incr moved
}
utl::info FLW 945 "$moved cells moved out of keep-outs and off macros"
