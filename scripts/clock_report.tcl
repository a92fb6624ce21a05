# clock trees: insertion and skew per clock, port registers against the mean,
# and the arrival at clock gates and macros, at one corner
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}
read_db $::env(LPM_DB)
foreach sdc $::env(LPM_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(LPM_SPEF)] && $::env(LPM_SPEF) ne ""} {
  read_spef $::env(LPM_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set limit $::env(LPM_PORT_SKEW_PS)
set report [open $::env(LPM_OUT) w]
proc note {line} {
  global report
  puts $report $line
  puts $line
}

# rising-edge arrival at a clock pin, midway between early and late
proc arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# port registers: those that take a data input or drive an output of the
# clock's interface; test controls, resets and clocks are no data ports
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp {^(clk_|rst_|scan_en$|test_mode$)} $name]} { continue }
  lappend data_inputs $port
}
set port_instances {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
  set pin [get_property $path startpoint]
  if {[get_cells -quiet -of_objects $pin] eq ""} { continue }
  dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
}

note "corner $::env(LPM_CORNER), parasitics [expr {[info exists ::env(LPM_SPEF)] && $::env(LPM_SPEF) ne {} ? {extracted} : {estimated at placement}}]"
note [format "%-9s %8s %9s %9s %9s %8s %6s %11s" clock registers "min (ps)" "mean" "max" "skew" ports "port worst"]
foreach clock {clk_core clk_ctl} {
  set latency {}
  set port_offsets {}
  set unread 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} { continue }
    if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} { continue }
    set time [arrival $pin $clock]
    if {$time eq ""} {
      incr unread
      continue
    }
    dict set latency [get_full_name $cell] $time
  }
  if {$unread > 0} {
    fail "$clock: no arrival read at $unread register clock pins"
  }
  if {[dict size $latency] == 0} {
    fail "$clock: no register clock pin"
    continue
  }
  set times [dict values $latency]
  set average [mean $times]
  set worst_port 0.0
  set worst_name ""
  set ports 0
  dict for {register time} $latency {
    if {![dict exists $port_instances $register]} { continue }
    incr ports
    set offset [expr {abs($time - $average)}]
    if {$offset > $worst_port} {
      set worst_port $offset
      set worst_name $register
    }
  }
  note [format "%-9s %8d %9.1f %9.1f %9.1f %8.1f %6d %11.1f" $clock [dict size $latency] \
    [tcl::mathfunc::min {*}$times] $average [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $ports $worst_port]
  if {$ports == 0} {
    fail "$clock: no port register found"
  } elseif {$worst_port > $limit} {
    fail "$clock: port register $worst_name lies [format %.1f $worst_port] ps from the mean, over $limit ps"
  }
  set ::clock_mean($clock) $average
}

# clock gates and macros against their clock's register mean
note ""
note [format "%-55s %-9s %10s %12s" instance clock "arrival" "to mean"]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set gate [string match ICG* [$master getName]]
  if {!$gate && ![$master isBlock]} { continue }
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} { continue }
    set pin [get_pins -quiet "[$inst getName]/[$term getName]"]
    if {$pin eq ""} { continue }
    if {$gate ? [$term getName] ne "CLK" : ![get_property $pin is_clock]} { continue }
    foreach clock {clk_core clk_ctl} {
      if {![info exists ::clock_mean($clock)]} { continue }
      set time [arrival $pin $clock]
      if {$time eq ""} { continue }
      note [format "%-55s %-9s %10.1f %12.1f" [$inst getName] $clock $time [expr {$time - $::clock_mean($clock)}]]
    }
  }
}
close $report

if {[llength $failures] > 0} {
  puts "CLOCK REPORT FAIL: [llength $failures] finding(s)"
  exit 1
}
puts "CLOCK REPORT PASS"
