# routed clock tree: port registers against their clock's register mean
# A pin moves only to a net of the same clock below the same gate, so that no
# register changes its clock or enable.

set ::clock_port_target $::env(LAYOUT_CLOCK_PORT_TARGET)
set ::clock_port_reach [expr {round($::env(LAYOUT_CLOCK_PORT_REACH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set ::clock_port_slack_loss $::env(LAYOUT_CLOCK_PORT_SLACK_LOSS)
set ::clock_port_spef $::env(OBJECTS_DIR)/5_2_route_clock.spef

proc clock_port_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::clock_port_spef
  read_spef $::clock_port_spef
}

# rising-edge arrival at a clock pin, midway between early and late
proc clock_port_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# port registers: a data input's endpoint or an output's startpoint
proc clock_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[regexp {^(clk_|rst_|scan_en$|test_mode$)} [get_full_name $port]]} { continue }
    lappend inputs $port
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell eq ""} { continue }
    dict set registers [get_full_name $cell] 1
  }
  return $registers
}

proc clock_port_buffer {inst} {
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# clock gates by the library's cell names, as the clock report finds them
proc clock_port_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc clock_port_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_port_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# clock network of one clock from its source nets, through buffers and gates:
# per net its root (the source net or a gate's output), and its loads
proc clock_port_network {clock} {
  global clock_port_net_root clock_port_net_loads clock_port_net_clock
  set block [ord::get_db_block]
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    if {[get_property $source is_port]} {
      set net [[$block findBTerm [get_full_name $source]] getNet]
    } else {
      set net [[$block findITerm [get_full_name $source]] getNet]
    }
    if {$net ne "NULL"} {
      set clock_port_net_root([$net getName]) [$net getName]
      lappend queue $net
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set name [$net getName]
    set clock_port_net_clock($name) $clock
    set clock_port_net_loads($name) {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lappend clock_port_net_loads($name) $iterm
      set inst [$iterm getInst]
      set buffer [clock_port_buffer $inst]
      if {!$buffer && ![clock_port_gate $inst]} { continue }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
        set child [[$output getNet] getName]
        if {[info exists clock_port_net_clock($child)]} { continue }
        set clock_port_net_root($child) [expr {$buffer ? $clock_port_net_root($name) : $child}]
        lappend queue [$output getNet]
      }
    }
  }
}

# register clock pins of each clock, without macros and clock gates
proc clock_port_sinks {} {
  set sinks {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} { continue }
      if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} { continue }
      dict lappend sinks $name [get_full_name $pin]
    }
  }
  return $sinks
}

proc clock_port_iterm {pin} {
  [ord::get_db_block] findITerm $pin
}

# arrivals on the present wires: per clock and corner the register mean, and
# per register clock pin its arrival and, for a port register, its offset
proc clock_port_measure {} {
  global clock_port_mean clock_port_time clock_port_offset
  array unset clock_port_mean
  array unset clock_port_time
  array unset clock_port_offset
  dict for {clock pins} $::clock_port_sinks {
    foreach corner $::env(CORNERS) {
      set sum 0.0
      set count 0
      foreach pin $pins {
        set time [clock_port_arrival [get_pins $pin] $clock $corner]
        if {$time eq ""} { continue }
        set sum [expr {$sum + $time}]
        incr count
        set clock_port_time($clock,$corner,$pin) $time
      }
      if {$count == 0} { continue }
      set clock_port_mean($clock,$corner) [expr {$sum / $count}]
      foreach pin $pins {
        if {![info exists clock_port_time($clock,$corner,$pin)]} { continue }
        if {[dict exists $::clock_port_registers [get_full_name [[get_pins $pin] instance]]]} {
          set clock_port_offset($clock,$corner,$pin) [expr {$clock_port_time($clock,$corner,$pin) - $clock_port_mean($clock,$corner)}]
        }
      }
    }
  }
}

# worst port register: {offset clock corner pin}
proc clock_port_worst {offsets} {
  set worst {0.0 "" "" ""}
  dict for {key offset} $offsets {
    if {abs($offset) > abs([lindex $worst 0])} {
      set worst [list $offset {*}[split $key ,]]
    }
  }
  return $worst
}

proc clock_port_slacks {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}

# pins on a register's clock path, from its own clock pin up to the root net
proc clock_port_path {pin} {
  global clock_port_net_root
  set iterm [clock_port_iterm $pin]
  set path {}
  while {1} {
    set net [$iterm getNet]
    if {![info exists clock_port_net_root([$net getName])]} { break }
    lappend path $iterm
    if {$clock_port_net_root([$net getName]) eq [$net getName]} { break }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    set iterm [clock_port_input [$driver getInst]]
  }
  return $path
}

# nets and register clock pins below a load pin of the clock network
proc clock_port_below {iterm} {
  global clock_port_net_loads
  set inst [$iterm getInst]
  if {![clock_port_buffer $inst]} {
    return [list {} [list [$iterm getName]]]
  }
  set nets {}
  set registers {}
  set queue {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} { lappend queue [[$output getNet] getName] }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach load $clock_port_net_loads($net) {
      set below [$load getInst]
      if {[clock_port_buffer $below]} {
        foreach output [$below getITerms] {
          if {[$output isOutputSignal]} { lappend queue [[$output getNet] getName] }
        }
      } else {
        lappend registers [$load getName]
      }
    }
  }
  list $nets $registers
}

# other nets of the same root within reach of a load pin, with loads of the
# same kind and none of them below it; for each the shift of the pin's
# arrival per corner that a move would bring: {net {shift ...} ...}
proc clock_port_targets {iterm clock below_nets} {
  global clock_port_net_root clock_port_net_loads clock_port_net_clock
  set own [[$iterm getNet] getName]
  set buffer [clock_port_buffer [$iterm getInst]]
  lassign [clock_port_location $iterm] x y
  set times {}
  foreach corner $::env(CORNERS) {
    lappend times [clock_port_arrival [get_pins [$iterm getName]] $clock $corner]
  }
  set targets {}
  foreach net [array names clock_port_net_loads] {
    if {$net eq $own || $clock_port_net_clock($net) ne $clock} { continue }
    if {$clock_port_net_root($net) ne $clock_port_net_root($own) || $net in $below_nets} { continue }
    set near {}
    foreach load $clock_port_net_loads($net) {
      if {[clock_port_buffer [$load getInst]] != $buffer} { continue }
      lassign [clock_port_location $load] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) <= $::clock_port_reach} {
        lappend near $load
      }
    }
    if {[llength $near] == 0} { continue }
    set shifts {}
    foreach corner $::env(CORNERS) time $times {
      set sum 0.0
      foreach load $near {
        set sum [expr {$sum + [clock_port_arrival [get_pins [$load getName]] $clock $corner]}]
      }
      lappend shifts [expr {$sum / [llength $near] - $time}]
    }
    lappend targets $net $shifts
  }
  return $targets
}

# port register offsets once the registers below a moved pin shift
proc clock_port_shifted {clock registers shifts} {
  global clock_port_offset
  set count [llength [dict get $::clock_port_sinks $clock]]
  set moved {}
  foreach pin $registers { dict set moved $pin 1 }
  set offsets {}
  foreach key [array names clock_port_offset] {
    lassign [split $key ,] key_clock corner pin
    set offset $clock_port_offset($key)
    if {$key_clock eq $clock} {
      set shift [lindex $shifts [lsearch -exact $::env(CORNERS) $corner]]
      set offset [expr {$offset - $shift * [llength $registers] / double($count)}]
      if {[dict exists $moved $pin]} {
        set offset [expr {$offset + $shift}]
      }
    }
    dict set offsets $key $offset
  }
  return $offsets
}

proc clock_port_move {pin net} {
  set pin [get_pins $pin]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin [get_nets $net] $pin
}

# one move a step until the worst port register lies within the target or no
# move helps: returns {pin {old new} ...}
# A move is timed before it is taken, because the registers below it also
# lose the clock path that they shared with their old neighbours.
proc clock_port_choose {} {
  global clock_port_offset
  lassign $::clock_port_start setup_start hold_start
  set moves {}
  clock_port_measure
  set worst [clock_port_worst [array get clock_port_offset]]
  while {abs([lindex $worst 0]) > $::clock_port_target} {
    lassign $worst offset clock corner register_pin
    puts "clock ports: $register_pin lies [format %.1f $offset] ps from the $clock mean at $corner"
    set options {}
    foreach iterm [clock_port_path $register_pin] {
      set pin [$iterm getName]
      if {[dict exists $moves $pin] || [dict exists $::clock_port_moved $pin]} { continue }
      lassign [clock_port_below $iterm] below_nets registers
      dict for {net shifts} [clock_port_targets $iterm $clock $below_nets] {
        set expected [lindex [clock_port_worst [clock_port_shifted $clock $registers $shifts]] 0]
        if {abs($expected) < abs($offset) - 0.5} {
          lappend options [list $pin $net $expected $shifts $registers]
        }
      }
    }
    set best {}
    foreach option [lsort -index 2 -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $options] {
      lassign $option pin net expected shifts registers
      set own [[[clock_port_iterm $pin] getNet] getName]
      clock_port_move $pin $net
      lassign [clock_port_slacks] setup hold
      clock_port_move $pin $own
      if {$setup < $setup_start - $::clock_port_slack_loss || $hold < $hold_start - $::clock_port_slack_loss} {
        puts "clock ports:   not $pin to $net: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
        continue
      }
      set best $option
      break
    }
    if {[llength $options] > 0} {
      read_spef $::clock_port_spef
    }
    if {$best eq ""} {
      puts "clock ports: no move within reach helps"
      break
    }
    dict set moves $pin [list $own $net]
    puts "clock ports: $pin from $own to $net ([llength $registers] registers), worst port register\
      [format %.1f $expected] ps expected; setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    array set clock_port_offset [clock_port_shifted $clock $registers $shifts]
    set worst [clock_port_worst [array get clock_port_offset]]
  }
  return $moves
}

# move the pins on the routed design and route the nets they leave and join
proc clock_port_reroute {moves} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set touched {}
  dict for {pin nets} $moves {
    clock_port_move $pin [lindex $nets 1]
    lappend touched {*}$nets
  }

  # tree buffers left without loads
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set inst [[lindex [$net getITerms] 0] getInst]
      set input [[clock_port_input $inst] getNet]
      puts "clock ports: [$inst getName] drives nothing and is removed"
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      lappend touched [$input getName]
      set net $input
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set arguments {}
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 {*}$arguments
}

set_propagated_clock [all_clocks]
clock_port_extract
set ::clock_port_registers [clock_port_registers]
set ::clock_port_sinks [clock_port_sinks]
set ::clock_port_start [clock_port_slacks]
set ::clock_port_moved {}

for {set round 1} {$round <= 3} {incr round} {
  array unset ::clock_port_net_root
  array unset ::clock_port_net_loads
  array unset ::clock_port_net_clock
  foreach clock [dict keys $::clock_port_sinks] {
    clock_port_network $clock
  }
  set moves [clock_port_choose]
  if {[dict size $moves] == 0} { break }
  set ::clock_port_moved [dict merge $::clock_port_moved $moves]
  clock_port_reroute $moves
  clock_port_extract
}

clock_port_measure
lassign [clock_port_worst [array get ::clock_port_offset]] offset clock corner pin
lassign [clock_port_slacks] setup hold
puts "clock ports: worst port register $pin, [format %.1f $offset] ps from the $clock mean at $corner;\
  worst setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
