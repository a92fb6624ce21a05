set ::layout_lines {}
set ::layout_failures [dict create]
set ::layout_report_file [expr {[info exists ::env(LPM_REPORT)] ? $::env(LPM_REPORT) : "check_layout.rpt"}]

proc layout_note {line} {
  lappend ::layout_lines $line
  puts $line
}

proc layout_verdict {name problems summary} {
  if {[llength $problems] > 0} {
    dict set ::layout_failures $name $problems
    set shown [join [lrange $problems 0 3] {; }]
    if {[llength $problems] > 4} { append shown "; [expr {[llength $problems] - 4}] more in the report" }
    layout_note "FAIL $name: $shown"
    foreach problem [lrange $problems 4 end] { lappend ::layout_lines "  $problem" }
  } else {
    layout_note "PASS $name: $summary"
  }
}

proc layout_finish {} {
  if {[dict size $::layout_failures] > 0} {
    set ::layout_verdict FAIL
    layout_note "LAYOUT CHECK FAIL: [join [dict keys $::layout_failures] {, }]"
  } else {
    set ::layout_verdict PASS
    layout_note "LAYOUT CHECK PASS"
  }
  if {[catch {
    file mkdir [file dirname $::layout_report_file]
    set channel [open $::layout_report_file w]
    puts $channel [join $::layout_lines "\n"]
    close $channel
  } message]} {
    puts "LAYOUT CHECK FAIL: cannot write the report: $message"
    exit 1
  }
  if {$::layout_verdict eq "FAIL" && ![info exists ::layout_check_keep_going]} { exit 1 }
}

proc layout_stop {message} {
  dict set ::layout_failures input [list $message]
  layout_note "FAIL input: $message"
  layout_finish
  exit 1
}

# database
if {[[ord::get_db] getChip] eq "NULL"} {
  if {![info exists ::env(LPM_DB)] || $::env(LPM_DB) eq ""} { layout_stop "no database loaded and LPM_DB not set" }
  set path $::env(LPM_DB)
  if {![file isfile $path] || ![file readable $path]} { layout_stop "cannot read $path" }
  if {[catch {read_db $path} message]} { layout_stop "read_db $path: $message" }
  layout_note "database $path"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { layout_stop "the database holds no block" }
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set m7 [$tech findLayer M7]
if {$m7 eq "NULL" || [$m7 getType] ne "ROUTING"} { layout_stop "the technology has no routing layer M7" }
layout_note "block [$block getName], die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# layers above M7, by their place in the technology
set m7_number [$m7 getNumber]
set layer_number [dict create]
set above_names {}
foreach layer [$tech getLayers] {
  dict set layer_number $layer [$layer getNumber]
  if {[$layer getNumber] > $m7_number} { lappend above_names [$layer getName] }
}
layout_note "technology layers above M7: [expr {[llength $above_names] ? [join $above_names {, }] : {none}}]"

# reserved M7 tracks
# The chip's tracks are every third kit M7 track from x = 0.016 um. They are
# placed from the block's own M7 grid and the technology's pitch, width and
# spacing, and the grid must lie on the kit's tracks. The obstructions that the
# flow puts over them are left out of the test.
set reserved_problems {}
set kit_origin [expr {round(0.016 * $dbu)}]
set pitch [$m7 getPitchX]
set step [expr {3 * $pitch}]
set half [expr {[$m7 getWidth] / 2}]
set origin ""
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  lappend reserved_problems "no M7 track grid"
} elseif {[$grid getNumGridPatternsX] != 1} {
  lappend reserved_problems "M7 track grid has [$grid getNumGridPatternsX] x patterns, one expected"
} else {
  lassign [$grid getGridPatternX 0] grid_origin grid_count grid_step
  if {$grid_step != $pitch} { lappend reserved_problems "M7 grid step $grid_step, technology pitch $pitch" }
  if {($grid_origin - $kit_origin) % $step != 0} {
    lappend reserved_problems "M7 grid starts at [expr {$grid_origin / double($dbu)}] um, off the reserved phase 0.016 um"
  } else {
    set origin [expr {$grid_origin % $step}]
  }
}
set spacing_of [dict create]
proc keep_out {width length} {
  global m7 spacing_of
  set key $width,$length
  if {![dict exists $spacing_of $key]} {
    dict set spacing_of $key [$m7 getSpacing [expr {max($width, [$m7 getWidth])}] $length]
  }
  return [dict get $spacing_of $key]
}
# x of the first reserved track whose wire and spacing the box reaches, or nothing
proc reserved_track {x0 y0 x1 y1} {
  global origin step half
  if {$origin eq ""} { return "" }
  set reach [expr {$half + [keep_out [expr {min($x1 - $x0, $y1 - $y0)}] [expr {$y1 - $y0}]]}]
  set x [expr {$origin + (($x0 - $reach - $origin) / $step + 1) * $step}]
  if {$x < $x1 + $reach} { return $x }
  return ""
}

# every shape of the block: counts above M7, and M7 shapes against the reserved tracks
set above [dict create]
set above_samples {}
set m7_shapes [dict create]
set intruders {}
proc place_of {owner x0 y0 x1 y1} {
  global dbu
  return [format "%s \[%.3f %.3f %.3f %.3f\]" $owner [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
proc take {kind layer x0 y0 x1 y1 owner} {
  global layer_number m7_number above above_samples m7_shapes intruders dbu
  set number [dict get $layer_number $layer]
  if {$number < $m7_number} { return }
  if {$number > $m7_number} {
    dict incr above $kind
    if {[llength $above_samples] < 20} {
      lappend above_samples "$kind on [$layer getName] [place_of $owner $x0 $y0 $x1 $y1]"
    }
    return
  }
  if {$kind eq "obstruction"} { return }
  dict incr m7_shapes $kind
  set x [reserved_track $x0 $y0 $x1 $y1]
  if {$x ne ""} {
    lappend intruders "$kind [place_of $owner $x0 $y0 $x1 $y1] within the reserved track at [expr {$x / double($dbu)}] um"
  }
}

# the boxes of a routed via, placed at the via's point
set via_boxes [dict create]
proc via_parts {shape} {
  global via_boxes
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  if {![dict exists $via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set via_boxes $via $boxes
  }
  lassign [$shape getViaXY] x y
  set parts {}
  foreach box [dict get $via_boxes $via] {
    lassign $box layer x0 y0 x1 y1
    lappend parts [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $parts
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set routed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        foreach part [via_parts $shape] {
          take "signal via" {*}$part $name
        }
      } else {
        take "signal wire" [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          take "special via" [$part getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax] $name
        }
      } else {
        take "special wire" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      take pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  take obstruction [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "obstruction"
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  take fill [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "fill"
}

# cell and macro views: shapes of each master in use, placed with each instance that has M7 in its view
set instances_of [dict create]
foreach inst [$block getInsts] { dict lappend instances_of [$inst getMaster] $inst }
dict for {master instances} $instances_of {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend boxes [list "cell pin" $box] }
    }
  }
  foreach box [$master getObstructions] { lappend boxes [list "cell obstruction" $box] }
  foreach item $boxes {
    lassign $item kind box
    set parts {}
    if {[$box isVia]} {
      lassign [$box getViaXY] x y
      foreach part [[$box getTechVia] getBoxes] {
        lappend parts [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
      }
    } else {
      lappend parts [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach part $parts {
      lassign $part layer x0 y0 x1 y1
      if {[dict get $layer_number $layer] < $m7_number} { continue }
      foreach inst $instances {
        set rect [odb::Rect $x0 $y0 $x1 $y1]
        [$inst getTransform] apply $rect
        take $kind $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "[$inst getName] ([$master getName])"
      }
    }
  }
}

# 1: no shape above M7
set problems {}
dict for {kind count} $above { lappend problems "$count ${kind}s above M7" }
set problems [concat $problems $above_samples]
if {[$block getMaxRoutingLayer] > [$m7 getRoutingLevel]} {
  lappend problems "signal routing allowed up to level [$block getMaxRoutingLayer]"
}
if {$routed_nets == 0} { layout_note "no signal net has routing yet" }
layout_verdict "no shape above M7" $problems \
  "signal nets with routing $routed_nets, no wire, via, special wire, pin, obstruction, fill or cell shape on [join $above_names {, }]"

# 2: reserved M7 tracks
set reserved_problems [concat $reserved_problems $intruders]
set reserved_count [expr {$origin eq "" ? 0 : ([$die xMax] - $origin) / $step + 1}]
set m7_counts {}
dict for {kind count} $m7_shapes { lappend m7_counts "$count ${kind}s" }
layout_verdict "reserved M7 tracks empty" $reserved_problems \
  "$reserved_count tracks from x = [expr {$origin eq "" ? "?" : $origin / double($dbu)}] um every [expr {$step / double($dbu)}] um, keep-out [expr {$half / double($dbu)}] um plus spacing each side, M7 shapes tested: [join $m7_counts {, }]"

# 3: grid track share, by the project's own track-share script
if {![info exists ::env(TRACK_SHARE_REPORT)]} {
  set ::env(TRACK_SHARE_REPORT) [file join [file dirname $::layout_report_file] track_share.rpt]
}
proc run_track_share {script} {
  file mkdir [file dirname $::env(TRACK_SHARE_REPORT)]
  file delete -force $::env(TRACK_SHARE_REPORT)
  set ::track_share_keep_going 1
  unset -nocomplain ::track_share_failures
  source $script
}
set script [file join [file dirname [info script]] track_share.tcl]
set problems {}
set shares {}
if {[catch {run_track_share $script} message]} {
  lappend problems "track-share script stopped: $message"
} elseif {![info exists ::track_share_failures]} {
  lappend problems "track-share script gave no result"
} else {
  set problems $::track_share_failures
}
if {[catch {
  set channel [open $::env(TRACK_SHARE_REPORT)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(M6|M7) grid share} $line]} { lappend shares $line }
  }
  close $channel
}]} {
  lappend problems "no track-share report at $::env(TRACK_SHARE_REPORT)"
}
if {[llength $shares] != 2} { lappend problems "track-share report has [llength $shares] of the M6 and M7 grid lines" }
layout_verdict "grid within 20 % of the M6 and M7 tracks" $problems [join $shares {, }]

# 4: SLVT share of the standard cells
# Fill, decap, tap and end cells carry no logic, and the fill may be SLVT, so
# they are left out of the count. The share over every instance is given too.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells 0
set slvt 0
set everything 0
set slvt_everything 0
set unplaced 0
set unknown {}
set by_vt [dict create]
set cell_area 0.0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr everything
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  set vt ""
  regexp {_(SL|L|R|SRAM)$} $name -> vt
  if {$vt eq "SL"} { incr slvt_everything }
  set type [$master getType]
  if {$type in $physical_types} {
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set fill_area [expr {$fill_area + $area}]
    }
    continue
  }
  if {![string match CORE* $type]} {
    lappend unknown "$name is of type $type"
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {$vt eq ""} {
    if {[llength $unknown] < 10} { lappend unknown "no threshold voltage in the name $name" }
    continue
  }
  dict incr by_vt $vt
  if {$vt eq "SL"} { incr slvt }
}
set problems $unknown
if {$unplaced > 0} { lappend problems "$unplaced instances not placed" }
if {$cells == 0} {
  lappend problems "no standard cell found"
  set share 0.0
} else {
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > 32.0} { lappend problems [format "SLVT %d of %d standard cells, %.2f %%, above 32 %%" $slvt $cells $share] }
}
set mix {}
dict for {vt count} $by_vt { lappend mix "$vt $count" }
layout_note [format "threshold voltage mix of the standard cells: %s; SLVT over all %d placed instances, fill, tap and macros included: %d, %.2f %%" \
  [join $mix {, }] $everything $slvt_everything [expr {$everything ? 100.0 * $slvt_everything / $everything : 0.0}]]
layout_verdict "SLVT at most 32 % of instances" $problems \
  [format "SLVT %d of %d standard cells without fill, decap and tap, %.2f %%" $slvt $cells $share]

# 5: outline and utilization
# The core must still be the one that the floorplan derived from the netlist
# area it recorded, 1.6:1 at 50 % within the rounding to whole rows and sites.
set problems {}
set rows [$block getRows]
set outline [odb::dbStringProperty_find $block layout_outline]
if {[llength $rows] == 0} {
  lappend problems "the block has no rows"
} elseif {[$core dx] <= 0 || [$core dy] <= 0} {
  lappend problems "the block has no core area"
} elseif {$outline eq "NULL"} {
  lappend problems "the floorplan recorded no netlist area (property layout_outline)"
} elseif {[llength [$outline getValue]] != 3 || ![string is double -strict [lindex [$outline getValue] 0]] || ![string is double -strict [lindex [$outline getValue] 1]]} {
  lappend problems "cannot read the recorded netlist area '[$outline getValue]'"
} else {
  lassign [$outline getValue] netlist_cells netlist_macros
  set site [[lindex $rows 0] getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  set width [expr {[$core dx] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]
  set core_area [expr {$width * $height}]
  set start [expr {100.0 * ($netlist_cells + $netlist_macros) / $core_area}]
  set aspect [expr {$width / $height}]
  set wanted_area [expr {($netlist_cells + $netlist_macros) / 0.5}]
  set wanted_rows [expr {int(round(sqrt($wanted_area / 1.6) / $row_height))}]
  set wanted_sites [expr {int(ceil($wanted_area / ($wanted_rows * $row_height) / $site_width - 1e-6))}]
  # the outline frozen at RTL freeze stands for later netlists
  if {[info exists ::env(LAYOUT_FROZEN_ROWS)] && $::env(LAYOUT_FROZEN_ROWS) ne ""} {
    layout_note "the netlist area gives $wanted_rows rows x $wanted_sites sites, the frozen outline is $::env(LAYOUT_FROZEN_ROWS) x $::env(LAYOUT_FROZEN_SITES)"
    set wanted_rows $::env(LAYOUT_FROZEN_ROWS)
    set wanted_sites $::env(LAYOUT_FROZEN_SITES)
  }
  set core_rows [expr {$height / $row_height}]
  set core_sites [expr {$width / $site_width}]
  layout_note [format "core %.3f x %.3f um (%.2f rows x %.2f sites), aspect %.4f; the outline wanted is %d rows x %d sites" \
    $width $height $core_rows $core_sites $aspect $wanted_rows $wanted_sites]
  if {abs($width - 1.6 * $height) > 1.6 * $row_height + $site_width} {
    lappend problems [format "core aspect %.4f, not 1.6:1 within one row and one site" $aspect]
  }
  if {abs($core_rows - $wanted_rows) > 1.0 || abs($core_sites - $wanted_sites) > 1.0} {
    lappend problems [format "core %.2f rows x %.2f sites, the frozen outline is %d x %d" $core_rows $core_sites $wanted_rows $wanted_sites]
  }
  if {abs($start - 50.0) > 1.0} {
    lappend problems [format "starting utilization %.2f %%, not 50 %% within 1 point" $start]
  }
  set final [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  layout_note [format "final area: standard cells %.1f um2, taps %.1f um2, fill and decap %.1f um2, macros %.1f um2" \
    $cell_area $tap_area $fill_area $macro_area]
  layout_note [format "utilization: %.2f %% of cells and macros, %.2f %% with taps, %.2f %% with fill and decap" $final \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $tap_area + $fill_area + $macro_area) / $core_area}]]
}
layout_verdict "outline 1.6:1 at 50 % starting utilization" $problems [expr {[llength $problems] ? "" : \
  [format "core %.3f x %.3f um, aspect %.4f, starting utilization %.2f %%, final utilization %.2f %%" $width $height $aspect $start $final]}]

layout_finish
