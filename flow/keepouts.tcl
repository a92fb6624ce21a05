set block [ord::get_db_block]
set core [$block getCoreArea]

# cells that global placement left in a keep-out
# The placer spreads to a density target and lets a few cells overlap a
# blockage edge. Each goes to the nearest free spot just outside its blockage,
# which the legalizer then snaps to a site.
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
  if {![inside $x $y $keepouts]} { continue }
  set best ""
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} { continue }
    foreach direction {west east south north} {
      lassign [step_out $x $y $width $height $keepout $direction $keepouts] spot_x spot_y
      if {$spot_x < [$core xMin] || $spot_x > [$core xMax] || $spot_y < [$core yMin] || $spot_y > [$core yMax]} { continue }
      if {[inside $spot_x $spot_y $macros]} { continue }
      set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spot_x $spot_y] }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 946 "[$inst getName] is in a keep-out with no free edge near it"
    continue
  }
  lassign $best distance spot_x spot_y
  $inst setLocation [expr {$spot_x - $width / 2}] [expr {$spot_y - $height / 2}]
  incr moved
}
utl::info FLW 945 "$moved cells moved out of keep-outs"
