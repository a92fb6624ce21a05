set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_channel [expr {round($::env(LAYOUT_LEAF_CHANNEL) * $dbu)}]

# leaf pin channels
# Each MY macro faces the next macro east of it, and an R0 macro that no MY
# macro faces (the west macro of the row) has its channel west of it; both get
# a hard blockage as wide as the channel. It is
# made before the taps, and the rows are cut there, so the channel keeps no
# cells. A soft blockage is not enough here: global placement and legalization
# both ignore it and filled the channels. Rows in a channel could only be
# powered by a via stack inside it, which the grid does not allow.
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend leaves $inst }
}
set leaves [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $leaves]
set channels 0
set cuts {}
foreach inst $leaves {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + $leaf_channel}]
    foreach other $leaves {
      set other_x [[$other getBBox] xMin]
      if {$other_x >= $x0 && $other_x < $x1 + $dbu} { set x1 $other_x }
    }
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - $leaf_channel}]
    set facing 0
    foreach other $leaves {
      if {[$other getOrient] eq "MY" && [[$other getBBox] xMax] >= $x0 - $dbu && [[$other getBBox] xMax] <= $x1} { set facing 1 }
    }
    if {$facing} { continue }
  }
  odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
  lappend cuts [list $x0 [$box yMin] $x1 [$box yMax]]
  incr channels
}

# rows stop at the channels
foreach row [$block getRows] {
  set box [$row getBBox]
  set gaps {}
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend gaps [list $x0 $x1]
    }
  }
  if {[llength $gaps] == 0} { continue }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set start [$box xMin]
  set end [$box xMax]
  odb::dbRow_destroy $row
  set piece 0
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap x0 x1
    set sites [expr {($x0 - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block "${name}_$piece" $site $start $y $orient HORIZONTAL $sites $site_width
      incr piece
    }
    set start [expr {$start + (($x1 - $start + $site_width - 1) / $site_width) * $site_width}]
  }
  set sites [expr {($end - $start) / $site_width}]
  if {$sites > 0} {
    odb::dbRow_create $block "${name}_$piece" $site $start $y $orient HORIZONTAL $sites $site_width
  }
}
utl::info FLW 940 "blockages over $channels leaf pin channels"

# buffer zones
# Repair and hold buffers on the macro inputs need free rows close to the pins:
# at the mouth of every leaf channel, and in a strip along the pin edge of the
# level-1 pair and the queue. Hard blockages keep general logic out of these
# zones in global placement. The resize step removes them again before the
# first repair, so the legalizer can put buffers there.
set zone_depth [expr {round($::env(LAYOUT_BUFFER_ZONE) * $dbu)}]
set strip [expr {round($::env(LAYOUT_BUFFER_STRIP) * $dbu)}]
set zones {}
foreach cut $cuts {
  lassign $cut x0 y0 x1 y1
  lappend zones [list $x0 $y1 $x1 [expr {$y1 + $zone_depth}]]
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni {fakeram7_64x256 fakeregfile_64x64}} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    lappend zones [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  } else {
    lappend zones [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  }
}
set core [$block getCoreArea]
set kept {}
foreach zone $zones {
  lassign $zone x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  lappend kept [list $x0 $y0 $x1 $y1]
}
odb::dbStringProperty_create $block layout_buffer_zones $kept
utl::info FLW 942 "[llength $kept] buffer zones, held free until repair"
