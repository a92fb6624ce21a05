# rail stacks at the clock cells
# A cell that drives a clock net switches on every enabled clock edge, and the
# largest clock buffers draw 20 to 30 uW each. On a rail that lies under no M6
# strap of its net, that current reaches the grid only through the tap stacks,
# one of each net every 5 um and each a single cut on every via layer, so the
# rail rises by a few millivolts at a large clock buffer. Every cell that
# drives a clock net therefore gets stacks from each such rail of its own to
# every M7 strap of the rail's net that crosses the cell, except where a stack
# of the net already lands on the rail within 0.3 um; where no strap of the
# net crosses the cell and no stack lands within it, one stack goes to the
# nearest strap. No stack comes within LAYOUT_PIN_KEEPOUT um of a macro's pin
# edge beside the macro. Each stack is a copy of a tap stack of its net, moved to the new
# place, so it takes the same vias and the same pads laid as bars along the
# track.
# Runs at the start of global routing, when the clock cells stand where the
# clock tree and its repair left them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set core [$block getCoreArea]
set core_height [expr {[$core yMax] - [$core yMin]}]

# the grid of each net: rails (M1 wires as wide as the core), M6 straps, M7
# straps, and the stacks (the M6 to M7 cuts of a stack on a rail)
foreach net_name {VDD VSS} {
  set rails($net_name) [dict create]
  set m6_spans($net_name) {}
  set m7_tracks($net_name) {}
  set stacks($net_name) [dict create]
  set template($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq $m1 && [$box getDX] > [$core dx] / 2} {
        dict set rails($net_name) $center_y 1
      } elseif {$layer eq $m6 && [$box getDX] > [$core dx] / 2} {
        lappend m6_spans($net_name) [list [$box yMin] [$box yMax]]
      } elseif {$layer eq $m7 && [$box getDY] > $core_height / 2} {
        lappend m7_tracks($net_name) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set m7_tracks($net_name) [lsort -integer -unique $m7_tracks($net_name)]
}

proc clock_stacks_under_m6 {spans y} {
  foreach span $spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { return 1 }
  }
  return 0
}

# the stacks on rails: a V6 cut whose centre lies on a rail of its net
set candidates {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getTechVia]
      if {$via eq "NULL" || [$via getName] ne "VIA67"} { continue }
      lassign [$box getViaXY] x y
      if {![dict exists $rails($net_name) $y]} { continue }
      dict lappend stacks($net_name) $y $x
      if {![clock_stacks_under_m6 $m6_spans($net_name) $y]} { dict lappend candidates $net_name [list $x $y] }
    }
  }
}

# the shapes of a stack, relative to its V6 cut: every via and every wire
# below M7 of the net within 0.1 um of the cut
proc clock_stacks_shapes {block m1 m7 net_name stack_x stack_y} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int(0.1 * $dbu)}]
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {abs($x - $stack_x) > $reach || abs($y - $stack_y) > $reach} { continue }
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend shapes [list via $via [expr {$x - $stack_x}] [expr {$y - $stack_y}]]
      } else {
        set layer [$box getTechLayer]
        if {$layer eq $m1 || $layer eq $m7} { continue }
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($center_x - $stack_x) > $reach || abs($center_y - $stack_y) > $reach} { continue }
        lappend shapes [list wire $layer [expr {[$box xMin] - $stack_x}] [expr {[$box yMin] - $stack_y}] \
          [expr {[$box xMax] - $stack_x}] [expr {[$box yMax] - $stack_y}]]
      }
    }
  }
  return $shapes
}

# the template of each net: the first stack on a rail under no M6 strap of the
# net that goes all the way down, with a cut on each of the six via layers
foreach net_name {VDD VSS} {
  set shapes($net_name) {}
  foreach candidate [lrange [dict get $candidates $net_name] 0 200] {
    set found [clock_stacks_shapes $block $m1 $m7 $net_name {*}$candidate]
    set via_layers {}
    foreach shape $found {
      if {[lindex $shape 0] eq "via"} { lappend via_layers [[[lindex $shape 1] getBottomLayer] getName] }
    }
    if {[llength [lsort -unique $via_layers]] == 6 && [llength $via_layers] == 6} { set shapes($net_name) $found; break }
  }
  if {$shapes($net_name) eq ""} { utl::error FLW 970 "no $net_name stack from M1 to M7 on a rail to copy" }
}

# the macros' pin edges, as boxes beside them in which no stack may stand
set keepout [expr {round($::env(LAYOUT_PIN_KEEPOUT) * $dbu)}]
set banned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  lappend banned [list [expr {$pin_x - $keepout}] [expr {$pin_x + $keepout}] \
    [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
}

# the clock cells and their rails
set stack_gap [expr {round(0.3 * $dbu)}]
set barred 0
set added {VDD 0 VSS 0}
set covered 0
set strapped 0
set cells 0
foreach inst [$block getInsts] {
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
  }
  if {!$drives_clock} { continue }
  incr cells
  set box [$inst getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set middle [expr {($low + $high) / 2}]
  foreach net_name {VDD VSS} {
    foreach y [list [$box yMin] [$box yMax]] {
      if {![dict exists $rails($net_name) $y]} { continue }
      if {[clock_stacks_under_m6 $m6_spans($net_name) $y]} { incr strapped; continue }
      set existing {}
      if {[dict exists $stacks($net_name) $y]} { set existing [dict get $stacks($net_name) $y] }
      set crossing {}
      foreach x $m7_tracks($net_name) {
        if {$x >= $low && $x <= $high} { lappend crossing $x }
      }
      set targets {}
      if {[llength $crossing] > 0} {
        foreach x $crossing {
          set near 0
          foreach other [concat $existing $targets] {
            if {abs($other - $x) < $stack_gap} { set near 1 }
          }
          if {!$near} { lappend targets $x }
        }
      } else {
        set inside 0
        foreach other $existing {
          if {$other >= $low && $other <= $high} { set inside 1 }
        }
        if {!$inside} {
          set best ""
          foreach x $m7_tracks($net_name) {
            if {$best eq "" || abs($x - $middle) < abs($best - $middle)} { set best $x }
          }
          lappend targets $best
        }
      }
      set kept {}
      foreach x $targets {
        set clear 1
        foreach band $banned {
          lassign $band x_low x_high y_low y_high
          if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} { set clear 0 }
        }
        if {$clear} { lappend kept $x } else { incr barred }
      }
      if {[llength $kept] == 0} { incr covered; continue }
      foreach x $kept {
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        foreach shape $shapes($net_name) {
          if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via dx dy
            odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
          } else {
            lassign $shape kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
          }
        }
        dict lappend stacks($net_name) $y $x
        dict incr added $net_name
      }
    }
  }
}
utl::info FLW 972 [format "clock cells %d: %d VDD and %d VSS stacks added; of their rails %d lie under an M6 strap of their net and %d need none; %d stacks barred by a pin edge" \
  $cells [dict get $added VDD] [dict get $added VSS] $strapped $covered $barred]
