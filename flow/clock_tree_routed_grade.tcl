# routed clock tree of the speed grade
# After the port registers are set (clock_tree_routed.tcl), each register that
# ends a setup path below the target has its clock pin moved to a net of the
# same clock below the same gate, within reach, that arrives later, when its
# own paths out and its hold keep their margins. Each register is judged on
# the tree as routed, alone, and the chosen moves are routed together. The root compare into r1 sits
# at the grade's period with its capture registers early on their tree, and
# those registers launch paths with 60 ps or more to spare.

source [file join [file dirname [info script]] clock_tree_routed.tcl]

set ::setup_skew_target 3.0
set ::setup_skew_out_margin 20.0
set ::setup_skew_hold_floor 5.0
set ::setup_skew_limit 40

proc setup_skew_slack {cell delay direction} {
  set paths [find_timing_paths -path_delay $delay {*}[list $direction $cell] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return 1e9 }
  get_property [lindex $paths 0] slack
}

# register clock pin on the clock network, or ""
proc setup_skew_clock_pin {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return "" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    if {[info exists ::clock_port_net_clock([[$iterm getNet] getName])]} { return $iterm }
  }
  return ""
}

proc setup_skew_choose {} {
  set moves {}
  set hold_start [sta::worst_slack -min]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count $::setup_skew_limit -endpoint_path_count 1 \
                  -slack_max $::setup_skew_target] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} { dict set endpoints [get_full_name $cell] $cell }
  }
  dict for {name cell} $endpoints {
    if {[dict exists $::clock_port_registers $name]} { continue }
    set iterm [setup_skew_clock_pin $name]
    if {$iterm eq ""} { continue }
    set pin [$iterm getName]
    set own [[$iterm getNet] getName]
    set clock $::clock_port_net_clock($own)
    set setup_before [setup_skew_slack $cell max -to]
    set best {}
    set tried 0
    foreach {net shifts} [clock_port_targets $iterm $clock {}] {
      if {[lindex $shifts 0] <= 1.0} { continue }
      incr tried
      clock_port_move $pin $net
      set setup [setup_skew_slack $cell max -to]
      set out [setup_skew_slack $cell max -from]
      set hold [setup_skew_slack $cell min -to]
      set hold_all [sta::worst_slack -min]
      clock_port_move $pin $own
      if {$setup <= $setup_before + 0.5 || $out < $::setup_skew_out_margin} { continue }
      if {$hold < $::setup_skew_hold_floor || $hold_all < $hold_start - $::clock_port_slack_loss} { continue }
      if {$best eq "" || $setup > [lindex $best 1]} {
        set best [list $net $setup $out $hold]
      }
    }
    if {$tried > 0} {
      read_spef $::clock_port_spef
    }
    if {$best eq ""} {
      puts "setup skew: $pin keeps $own ([format %.1f $setup_before] ps)"
      continue
    }
    lassign $best net setup out hold
    dict set moves $pin [list $own $net]
    puts "setup skew: $pin from $own to $net, setup [format %.1f $setup_before] to [format %.1f $setup] ps,\
      paths out [format %.1f $out] ps, hold [format %.1f $hold] ps"
  }
  return $moves
}

for {set round 1} {$round <= 2} {incr round} {
  if {[sta::worst_slack -max] >= $::setup_skew_target} { break }
  array unset ::clock_port_net_root
  array unset ::clock_port_net_loads
  array unset ::clock_port_net_clock
  foreach clock [dict keys $::clock_port_sinks] {
    clock_port_network $clock
  }
  set moves [setup_skew_choose]
  if {[dict size $moves] == 0} { break }
  clock_port_reroute $moves
  clock_port_extract
}

clock_port_measure
lassign [clock_port_worst [array get ::clock_port_offset]] offset clock corner pin
lassign [clock_port_slacks] setup hold
puts "setup skew: worst port register $pin, [format %.1f $offset] ps from the $clock mean at $corner;\
  worst setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
