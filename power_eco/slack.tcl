# Worst slack through each standard cell of a routed database, at one corner and in one mode, from the
# sign-off's extracted parasitics of that corner: one session a corner and a mode, as the sign-off times them.
#   LPM_LIBS   Liberty files of the corner, macros last     LPM_DB    routed database
#   LPM_SDC    the mode's constraints                        LPM_SPEF  the corner's extracted parasitics
#   LPM_OUT    table: instance, master, worst setup and hold slack in ps over its signal pins, and 1 for a cell
#              that drives a net of the clock tree
foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}
read_db $::env(LPM_DB)
set ::clock_tree_built 1
foreach sdc $::env(LPM_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(LPM_SPEF)

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# the constraints and the cell libraries count time in ps
proc ps {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e9} { return "inf" }
  format %.1f $value
}

set table [open $::env(LPM_OUT) w]
puts $table "instance\tmaster\tsetup_ps\thold_ps\tclock"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  set name [$inst getName]
  set setup inf
  set hold inf
  set clock 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    # a cell that drives a net of the clock tree is a clock cell
    if {[$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s ne "" && $s < 1e6 && ($setup eq "inf" || $s < $setup)} { set setup $s }
    if {$h ne "" && $h < 1e6 && ($hold eq "inf" || $h < $hold)} { set hold $h }
  }
  puts $table "$name\t[$master getName]\t[ps $setup]\t[ps $hold]\t$clock"
  incr count
}
close $table
puts "cells $count"
