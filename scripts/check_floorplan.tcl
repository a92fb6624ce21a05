if {[[ord::get_db] getChip] eq "NULL"} {
  if {![info exists ::env(LPM_DB)]} {
    puts "FLOORPLAN CHECK FAIL: no database loaded and LPM_DB not set"
    exit 1
  }
  read_db $::env(LPM_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set ::floorplan_failures {}
proc fail {message} {
  lappend ::floorplan_failures $message
  puts "FAIL $message"
}
proc um {value} { return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]] }

# outline and utilization
# The floorplan records the netlist's cell and macro area as read, before scan
# swap and repair. The core must hold them at the starting utilization, within
# one row and one site of rounding.
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.6) > 0.01} { fail "core aspect [format %.3f $aspect], not 1.6" }
set outline [odb::dbStringProperty_find $block layout_outline]
if {$outline eq "NULL"} {
  fail "the floorplan recorded no netlist area"
} else {
  lassign [$outline getValue] netlist_cells netlist_macros wanted
  set core_um2 [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set start [expr {100.0 * ($netlist_cells + $netlist_macros) / $core_um2}]
  set site [[lindex [$block getRows] 0] getSite]
  set slack [expr {$start * (double([$site getHeight]) / [$core dy] + double([$site getWidth]) / [$core dx])}]
  puts [format "netlist cells %.1f um2, macros %.1f um2, starting utilization %.2f %%" $netlist_cells $netlist_macros $start]
  if {[info exists ::env(LAYOUT_FROZEN_ROWS)] && $::env(LAYOUT_FROZEN_ROWS) ne ""} {
    # the outline frozen at RTL freeze: exact rows and sites, the start within a point
    set core_rows [expr {round(double([$core dy]) / [$site getHeight])}]
    set core_sites [expr {round(double([$core dx]) / [$site getWidth])}]
    if {$core_rows != $::env(LAYOUT_FROZEN_ROWS) || $core_sites != $::env(LAYOUT_FROZEN_SITES)} {
      fail "core $core_rows rows x $core_sites sites, not the frozen $::env(LAYOUT_FROZEN_ROWS) x $::env(LAYOUT_FROZEN_SITES)"
    }
    if {abs($start - $wanted) > 1.0} {
      fail [format "starting utilization %.2f %%, not %s %% within a point" $start $wanted]
    }
  } elseif {$start > $wanted + 0.01 || $start < $wanted - $slack} {
    fail [format "starting utilization %.2f %%, not %s %%" $start $wanted]
  }
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_WELLTAP")} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
puts [format "core %s x %s um, utilization %.1f %%" [um [$core dx]] [um [$core dy]] [expr {100 * $utilization}]]
if {$utilization > 0.65} { fail "placed utilization [format %.1f [expr {100 * $utilization}]] % above 65 %" }

# macros: orientation, leaf row order and channels, level-1 pair
set leaves {}
set level1 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} { fail "$name is [$inst getOrient], only R0 and MY are allowed" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[regexp {u_leaf_ram_b([0-2])_(keya|keyb|span)[./]u_macro$} $name -> bank part]} {
    lappend leaves [list [expr {3 * [lsearch {keya keyb span} $part] + $bank}] $inst]
  } elseif {[regexp {u_level1_ram([01])[./]u_macro$} $name -> index]} {
    lappend level1 [list $index $inst]
  }
}
if {[llength $leaves] != 9} { fail "[llength $leaves] leaf macros found, 9 expected" }
if {[llength $level1] != 2} { fail "[llength $level1] level-1 macros found, 2 expected" }
set leaves [lsort -integer -index 0 $leaves]
set channels {}
for {set index 0} {$index < [llength $leaves]} {incr index} {
  set inst [lindex $leaves $index 1]
  set box [$inst getBBox]
  set wanted [expr {$index % 2 == 1 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} { fail "[$inst getName] is [$inst getOrient], the row wants $wanted" }
  if {[$box yMin] != [$core yMin]} { fail "[$inst getName] is not on the south edge of the core" }
  if {$index == 0} { continue }
  set previous [[lindex $leaves [expr {$index - 1}] 1] getBBox]
  set gap [expr {[$box xMin] - [$previous xMax]}]
  if {$gap < 0} { fail "[$inst getName] is not east of the macro before it in part and bank order" }
  if {$index % 2 == 0} {
    if {$gap < 14.0 * $dbu || $gap > 16.0 * $dbu} { fail "leaf pin channel west of [$inst getName] is [um $gap] um" }
    lappend channels [list [$previous xMax] [$box xMin] [$box yMin] [$box yMax]]
  } elseif {$gap > 0.5 * $dbu} {
    fail "back-to-back leaf macros west of [$inst getName] stand [um $gap] um apart"
  }
}
if {[llength $level1] == 2} {
  set level1 [lsort -integer -index 0 $level1]
  set south [lindex $level1 0 1]
  set north [lindex $level1 1 1]
  if {[$south getOrient] ne "R0" || [$north getOrient] ne "R0"} { fail "level-1 macros do not both face west (R0)" }
  if {[$core xMax] - [[$south getBBox] xMax] > 0.1 * $dbu || [$core xMax] - [[$north getBBox] xMax] > 0.1 * $dbu} {
    fail "level-1 macros are not flush with the core's east edge"
  }
  if {[$core yMax] - [[$north getBBox] yMax] > 0.1 * $dbu} { fail "level-1 macro 1 is not flush with the core's north edge" }
  set gap [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]
  if {$gap < 0 || $gap > 3.0 * $dbu} { fail "level-1 macros stand [um $gap] um apart, not stacked" }
  set bank0 [lindex $leaves 1 1]
  if {[[$south getBBox] yMin] < [[$bank0 getBBox] yMax]} { fail "level-1 pair is not north of the leaf row" }
}

# keep-outs: a blockage over every leaf pin channel, with no row and no cell in it
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc covered {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} { return 1 }
  }
  return 0
}
proc cells_in {x0 y0 x1 y1} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_WELLTAP"} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { lappend found $inst }
  }
  return $found
}
set leaf_channels {}
if {[llength $leaves] > 0} {
  set west_box [[lindex $leaves 0 1] getBBox]
  lappend leaf_channels [list [expr {[$west_box xMin] - 15 * $dbu}] [$west_box xMin] [$west_box yMin] [$west_box yMax]]
}
set leaf_channels [concat $leaf_channels $channels]
foreach channel $leaf_channels {
  lassign $channel x0 x1 y0 y1
  if {![covered $x0 $y0 $x1 $y1 $hard]} { fail "no blockage over the leaf pin channel at x [um $x0] um" }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "row [$row getName] runs through the leaf pin channel at x [um $x0] um"
      break
    }
  }
  foreach inst [cells_in $x0 $y0 $x1 $y1] {
    fail "[$inst getName] is placed in the leaf pin channel at x [um $x0] um"
  }
}

# buffer zones: blocked and empty through global placement, all open after it
set zones [odb::dbStringProperty_find $block layout_buffer_zones]
if {$zones eq "NULL"} {
  fail "the floorplan recorded no buffer zones"
} else {
  set zones [$zones getValue]
  set blocked 0
  foreach zone $zones {
    if {[covered {*}$zone $hard]} { incr blocked }
  }
  if {[llength $zones] < [llength $leaf_channels] + 3} {
    fail "[llength $zones] buffer zones for [llength $leaf_channels] leaf channels and three macros"
  }
  if {$blocked == [llength $zones]} {
    foreach zone $zones {
      foreach inst [cells_in {*}$zone] {
        fail "[$inst getName] is placed in the buffer zone at [um [lindex $zone 0]] [um [lindex $zone 1]] um before repair"
      }
    }
    puts "buffer zones: [llength $zones], held free"
  } elseif {$blocked == 0} {
    # after release the legalizer may spill a little logic into a zone
    set buffers 0
    set logic 0
    set zone_area 0.0
    set logic_area 0.0
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      set zone_area [expr {$zone_area + double($x1 - $x0) * ($y1 - $y0)}]
      foreach inst [cells_in {*}$zone] {
        set master [$inst getMaster]
        if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
          incr buffers
        } else {
          incr logic
          set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
        }
      }
    }
    set share [expr {100.0 * $logic_area / $zone_area}]
    puts [format "buffer zones: %d, released, holding %d buffers and %d other cells (%.1f %% of their area)" \
      [llength $zones] $buffers $logic $share]
    if {$share > 10.0} { fail [format "other cells fill %.1f %% of the buffer zones, above 10 %%" $share] }
  } else {
    fail "$blocked of [llength $zones] buffer zones are still blocked"
  }
}

# pin sides and layers
set sides {
  west  {lkp_* clk_core rst_core_n}
  east  {res_*}
  north {upd_* reg_* clk_ctl rst_ctl_n}
  south {scan_* test_mode}
}
set min_level [[$tech findLayer M2] getRoutingLevel]
set max_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} { continue }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
  }
  if {$side eq ""} { fail "port $name has no side"; continue }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { fail "port $name has no pin"; continue }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $min_level || $level > $max_level} { fail "pin $name on [[$box getTechLayer] getName]" }
      set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $on $side]} { fail "pin $name is not on the $side edge" }
    }
  }
}

# routing layers
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
if {$low != $min_level || $high != $max_level} {
  fail "signal routing layers are levels $low to $high, not M2 to M7"
}

# scan chains: scan_in[i] to scan_out[i] through SI and QN, one clock, and every scan flop once
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver "NULL"
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set input_term [$source findITerm $input]
    if {$input_term eq "NULL"} { return "" }
    set net [$input_term getNet]
  }
  return ""
}
# SI pins and ports that a net reaches, through buffers and inverters that repair added
proc scan_loads {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$current in $seen} { continue }
    lappend seen $current
    foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return [list $loads $ports]
}
set in_chain [dict create]
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$chain\] is not connected"; continue }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set reached_ports {}
  while 1 {
    lassign [scan_loads $net] loads reached_ports
    if {[llength $loads] > 1} { fail "chain $chain forks after [$net getName]" }
    if {[llength $loads] == 0} { break }
    set next [lindex $loads 0]
    if {[dict exists $in_chain [$next getName]]} { fail "[$next getName] is in two chains"; break }
    dict set in_chain [$next getName] $chain
    incr length
    lappend clocks [clock_of $next]
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} { fail "chain $chain stops at [$next getName]"; break }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL" || "scan_out\[$chain\]" ni $reached_ports} { fail "chain $chain does not end on scan_out\[$chain\]" }
  if {$last ne "" && [string match *sync_stage1* [$last getName]]} { fail "chain $chain ends on [$last getName]" }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain < 7 ? "clk_core" : "clk_ctl"}]
  if {$clocks ne [list $wanted]} { fail "chain $chain is clocked by {$clocks}, not $wanted" }
  if {$chain < 7} { lappend core_lengths $length }
  puts "chain $chain: $length flops on $clocks"
}
if {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "clk_core chains are uneven: $core_lengths"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && ![dict exists $in_chain [$inst getName]]} {
    fail "[$inst getName] is in no chain"
    break
  }
  if {[regexp {^DFF} [$master getName]]} {
    fail "[$inst getName] is still a plain flop"
    break
  }
}

if {[llength $::floorplan_failures] > 0} {
  puts "FLOORPLAN CHECK FAIL: [llength $::floorplan_failures] findings"
  if {![info exists ::floorplan_check_keep_going]} { exit 1 }
} else {
  puts "FLOORPLAN CHECK PASS"
}
