set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 965 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# clock domain of every register, traced from the clock ports
# The trace passes clock gates (CLK to GCLK) and buffers or inverters, which is
# all that lies on a clock net before the tree is built.
set domain [dict create]
foreach clock {clk_core clk_ctl} {
  set queue [list [port_net $clock]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master findMTerm SI] ne "NULL" && $pin eq "CLK"} {
        if {[dict exists $domain [$inst getName]] && [dict get $domain [$inst getName]] ne $clock} {
          utl::error FLW 961 "[$inst getName] is clocked by both clocks"
        }
        dict set domain [$inst getName] $clock
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
}

set flops {core {} ctl {}}
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} { continue }
  if {![dict exists $domain [$inst getName]]} {
    lappend unclocked [$inst getName]
    continue
  }
  set key [expr {[dict get $domain [$inst getName]] eq "clk_core" ? "core" : "ctl"}]
  dict lappend flops $key $inst
}
if {[llength $unclocked] > 0} {
  utl::error FLW 962 "[llength $unclocked] scan flops on no clock port, first [lindex $unclocked 0]"
}

# order by placement
# A chain takes a band of equal flop count, goes north through the band's west
# half and comes back south through its east half, in 5 um strips that snake.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc snake {insts northward strip} {
  set keyed {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    set across [expr {$northward ? $row : -$row}]
    lappend keyed [list $across $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}
proc by_x {insts} {
  set keyed {}
  foreach inst $insts { lappend keyed [list [lindex [center_of $inst] 0] $inst] }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] { lappend ordered [lindex $item 1] }
  return $ordered
}
proc split_even {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}
set strip [expr {round(5.0 * $dbu)}]
proc order_chain {band strip} {
  lassign [split_even [by_x $band] 2] west east
  return [concat [snake $west 1 $strip] [snake $east 0 $strip]]
}

set core_count $::env(LAYOUT_SCAN_CHAINS_CORE)
set ctl_count $::env(LAYOUT_SCAN_CHAINS_CTL)
set chains {}
foreach band [split_even [by_x [dict get $flops core]] $core_count] {
  lappend chains [order_chain $band $strip]
}
foreach band [split_even [by_x [dict get $flops ctl]] $ctl_count] {
  lappend chains [order_chain $band $strip]
}

# a chain never ends on the first stage of a synchronizer
set fixed_chains {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $chain $index] getName]]} { break }
  }
  if {$index < 0} { utl::error FLW 963 "a chain holds only synchronizer first stages" }
  if {$index != $last} {
    set keeper [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $keeper]]
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

# scan_en buffers, one for each chain and one for the clock gates
set scan_en [port_net scan_en]
set flavor [lindex [split [[[lindex [lindex $chains 0] 0] getMaster] getName] _] end]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$flavor]
proc scan_en_buffer {name pins} {
  upvar block block buffer_master buffer_master scan_en scan_en
  set net [odb::dbNet_create $block "${name}_net"]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $scan_en
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach iterm $pins {
    $iterm connect $net
    lassign [center_of [$iterm getInst]] px py
    incr x $px
    incr y $py
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst findITerm SE] }
}
if {[llength $gates] > 0} { scan_en_buffer scan_en_buf_gates $gates }

# stitch
set number 0
foreach chain $chains {
  set previous [port_net "scan_in\[$number\]"]
  set enables {}
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    lappend enables [$flop findITerm SE]
    set previous [net_of [$flop findITerm QN]]
  }
  scan_en_buffer "scan_en_buf_chain$number" $enables

  # the constant that drives scan_out in the netlist gives way to the last flop
  set out [$block findBTerm "scan_out\[$number\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} { break }
    odb::dbNet_destroy $old
    set old "NULL"
    if {$driver ne "NULL"} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
      }
      odb::dbInst_destroy $driver
      if {[llength $inputs] == 1} { set old [lindex $inputs 0] }
    }
  }

  # a constant that still has loads keeps its net, which must not keep the port's name
  if {$old ne "NULL" && [$old getName] eq "scan_out\[$number\]"} {
    $old rename "scan_constant_$number"
  }

  set clock [dict get $domain [[lindex $chain 0] getName]]
  utl::info FLW 964 "chain $number: [llength $chain] flops on $clock, ends on [[lindex $chain end] getName]"
  incr number
}

global_connect
