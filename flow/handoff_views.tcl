read_db $::env(LPM_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out $::env(LPM_OUT)
set design [$block getName]

# netlists without and with the physical cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

# abstract
# The tool's abstract gives the pins and blocks every layer in use over the
# whole die. Its obstructions are replaced below, because it also blocks M7 and
# the implant layers.
set raw $out/${design}_abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set text [read $channel]
close $channel
set obs_at [string first "\n  OBS\n" $text]
if {$obs_at < 0} {
  error "no OBS section in $raw"
}
set pins [string range $text 0 $obs_at]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect {x0 y0 x1 y1} {
  return "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;\n"
}

# supply pins on the M7 straps
# The chip lands its feeds on the M7 straps, so every strap is part of its
# net's pin rather than only the stubs at the die edge.
set m7 [$tech findLayer M7]
foreach net_name {VDD VSS} {
  set shapes ""
  set straps 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} { continue }
      append shapes [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr straps
    }
  }
  set pin_at [string first "  PIN $net_name\n" $pins]
  set port_end [string first "\n    END\n" $pins $pin_at]
  if {$pin_at < 0 || $port_end < 0} {
    error "no port of pin $net_name in $raw"
  }
  set pins [string replace $pins $port_end $port_end "\n      LAYER M7 ;\n$shapes"]
  utl::info FLW 981 "$net_name pin carries $straps M7 straps"
}

# obstructions
# M1 to M6 are blocked over the die. On M7 the chip owns every third track
# from the grid's first one, so the block is obstructed only between them,
# one spacing clear of a wire on each reserved track.
set obs "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 6} { continue }
  append obs "    LAYER [$layer getName] ;\n" [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
set m7_grid [$block findTrackGrid $m7]
set first_track [lindex [$m7_grid getGridX] 0]
set step [expr {3 * [$m7 getPitchX]}]
set clear [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
append obs "    LAYER M7 ;\n"
set reserved 0
set stripes 0
for {set x $first_track} {$x < [$die xMax]} {incr x $step} {
  incr reserved
  set left [expr {$x + $clear}]
  set right [expr {min($x + $step - $clear, [$die xMax])}]
  if {$left < $right} {
    append obs [rect $left [$die yMin] $right [$die yMax]]
    incr stripes
  }
}
if {$first_track - $clear > [$die xMin]} {
  append obs [rect [$die xMin] [$die yMin] [expr {$first_track - $clear}] [$die yMax]]
  incr stripes
}
append obs "  END\nEND $design\n\nEND LIBRARY\n"
utl::info FLW 982 "$reserved reserved M7 tracks left open from [microns $first_track] um at [microns $step] um, $stripes M7 obstructions between them"

set channel [open $out/$design.lef w]
puts -nonewline $channel "$pins$obs"
close $channel
file delete $raw
