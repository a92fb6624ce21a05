read_db $::env(LPM_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set mode $::env(LPM_MODE)
set out $::env(LPM_OUT)
if {$mode ni {orig none half bar}} { utl::error FLW 994 "unknown probe mode $mode" }

# grid shapes as {layer xMin yMin xMax yMax}
proc shapes_of {sbox} {
  set shapes {}
  if {[$sbox isVia]} {
    foreach box [$sbox getViaBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
  }
  return $shapes
}
proc extent_of {shapes} {
  set x0 [lindex $shapes 0 1]
  set y0 [lindex $shapes 0 2]
  set x1 [lindex $shapes 0 3]
  set y1 [lindex $shapes 0 4]
  foreach shape $shapes {
    lassign $shape layer a0 b0 a1 b1
    set x0 [expr {min($x0, $a0)}]
    set y0 [expr {min($y0, $b0)}]
    set x1 [expr {max($x1, $a1)}]
    set y1 [expr {max($y1, $b1)}]
  }
  return [list $x0 $y0 $x1 $y1]
}
set dbu [$block getDbUnitsPerMicron]
set small [expr {$dbu / 10}]

# tap columns: x of the grid stacks that run from M1 to M7 at one spot
# The rails under an M6 strap have stacks of their own every 2 um, which stop at M6.
set columns [dict create]
set cuts [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set shapes [shapes_of $sbox]
      lassign [extent_of $shapes] x0 y0 x1 y1
      if {$x1 - $x0 > $small} { continue }
      set spot [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      foreach shape $shapes {
        set layer [lindex $shape 0]
        if {$layer ni {V1 V6}} { continue }
        dict lappend cuts $spot $layer
        if {[llength [lsort -unique [dict get $cuts $spot]]] == 2} { dict set columns [lindex $spot 0] $net }
      }
    }
  }
}
if {[dict size $columns] == 0} { utl::error FLW 991 "no tap columns found in $::env(LPM_DB)" }
set m7_half [expr {[[$tech findLayer M7] getWidth] / 2}]
proc column_of {x} {
  dict for {column net} $::columns {
    if {abs($x - $column) <= $::m7_half} { return $column }
  }
  return ""
}

# stacks of the tap columns: every small grid shape from M2 to M6 on a column, by net, column and height
set stacks [dict create]
set removed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set all_shapes [shapes_of $sbox]
      lassign [extent_of $all_shapes] x0 y0 x1 y1
      if {$x1 - $x0 > $small || $y1 - $y0 > $small} { continue }
      set column [column_of [expr {($x0 + $x1) / 2}]]
      if {$column eq ""} { continue }
      set center_y [expr {($y0 + $y1) / 2}]
      set shapes {}
      foreach shape $all_shapes {
        if {[[$tech findLayer [lindex $shape 0]] getType] eq "ROUTING" && [lindex $shape 0] in {M2 M3 M4 M5 M6}} {
          lappend shapes $shape
        }
      }
      if {[llength $shapes] == 0} { continue }
      set key [list $net $column $center_y]
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {[dict exists $stacks $key $layer]} {
          lassign [dict get $stacks $key $layer] a0 b0 a1 b1
          set x0 [expr {min($a0, $x0)}]
          set y0 [expr {min($b0, $y0)}]
          set x1 [expr {max($a1, $x1)}]
          set y1 [expr {max($b1, $y1)}]
        }
        dict set stacks $key $layer [list $x0 $y0 $x1 $y1]
      }
      lappend removed $sbox
    }
  }
}
foreach sbox $removed { odb::dbSBox_destroy $sbox }

# stacks of each column and net in height order, for half mode
set order [dict create]
foreach key [lsort -integer -index 2 [dict keys $stacks]] {
  dict lappend order [lrange $key 0 1] [lindex $key 2]
}

# stacks again as plain boxes, which is all the global router sees of them
# In bar mode a pad on a horizontal layer becomes one wire wide and long enough
# for the layer's minimum area, so that it covers one track instead of two or three.
foreach net {VDD VSS} { set new_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED] }
set sizes [dict create]
dict for {key layers} $stacks {
  lassign $key net column y
  if {$mode eq "none"} { continue }
  if {$mode eq "half" && [lsearch -exact [dict get $order [list $net $column]] $y] % 2 == 1} { continue }
  dict for {layer box} $layers {
    lassign $box x0 y0 x1 y1
    set routing_layer [$tech findLayer $layer]
    if {$mode eq "bar" && [$routing_layer getDirection] eq "HORIZONTAL"} {
      set width [$routing_layer getWidth]
      set length [expr {max($x1 - $x0, 2 * int(ceil([$routing_layer getArea] / double($width) / 2.0)))}]
      set center_x [expr {($x0 + $x1) / 2}]
      set center_y [expr {($y0 + $y1) / 2}]
      set x0 [expr {$center_x - $length / 2}]
      set x1 [expr {$center_x + $length / 2}]
      set y0 [expr {$center_y - $width / 2}]
      set y1 [expr {$center_y + $width / 2}]
    }
    odb::dbSBox_create $new_wire($net) $routing_layer $x0 $y0 $x1 $y1 STRIPE
    dict incr sizes "$layer [expr {($x1 - $x0) * 1000 / $dbu}] x [expr {($y1 - $y0) * 1000 / $dbu}]"
  }
}
utl::info FLW 992 "$mode: [dict size $columns] tap columns, [dict size $stacks] stacks, [llength $removed] grid shapes rebuilt"
dict for {size count} $sizes { utl::info FLW 993 "  $size nm: $count" }

# global route with the flow's layer settings
# The flow's markers go first: a route without overflow would write them to its report. Such a
# route writes no report at all, so an empty one stands for it.
foreach category [$block getMarkerCategories] { odb::dbMarkerCategory_destroy $category }
close [open $out/congestion.rpt w]
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
write_global_route_segments $out/segments.txt

# tap columns, cells and nets, for the edge and net counts
set file [open $out/tap_columns.txt w]
dict for {column net} $columns { puts $file "$net $column" }
close $file
set file [open $out/instances.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file "[$inst getName] [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}
close $file
set file [open $out/terms.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]:[expr {[$iterm isOutputSignal] ? "out" : "in"}]"
  }
  # an input port drives its net
  foreach bterm [$net getBTerms] {
    lappend terms "port/[$bterm getName]:[expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]"
  }
  puts $file "[$net getName] [join $terms]"
}
close $file
