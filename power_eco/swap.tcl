# threshold-voltage swaps by slack on a routed database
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

set margin $::env(LPM_MARGIN)
set block [ord::get_db_block]

proc say {text} { puts "power_eco: $text" }
proc worst {} { expr {[sta::worst_slack_cmd max] * 1e12} }

# slack of the other mode, from its table
set other [dict create]
if {[info exists ::env(LPM_OTHER_SLACK)] && $::env(LPM_OTHER_SLACK) ne ""} {
  set handle [open $::env(LPM_OTHER_SLACK)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name master setup hold clock
    dict set other $name $setup
  }
  close $handle
  say "other mode's slack read for [dict size $other] cells"
}

# the cells that may be swapped, by threshold flavour
proc flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} { return [list $base $vt] }
  return {}
}
set swappable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  set parts [flavour [$master getName]]
  if {$parts eq ""} continue
  set base [lindex $parts 0]
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO|SDF|DFF|DHL|DLL|ICG)} $base]} continue
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set drives_clock 1 }
  }
  if {$drives_clock} continue
  lappend swappable $inst
}
say "cells that may be swapped: [llength $swappable]"

proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  set name [$inst getName]
  if {[dict exists $::other $name]} {
    set theirs [dict get $::other $name]
    if {$theirs ne "inf" && $theirs < $worst} { set worst $theirs }
  }
  return $worst
}

# swaps: instance -> {original final rules slack}; a batch: instance -> the master it had before the batch
set swaps [dict create]

proc record_swap {name previous target rule slack} {
  if {[dict exists $::swaps $name]} {
    lassign [dict get $::swaps $name] original final rules first_slack
    dict set ::swaps $name [list $original $target [concat $rules $rule] $first_slack]
  } else {
    dict set ::swaps $name [list $previous $target [list $rule] $slack]
  }
}

proc undo_swap {name previous} {
  replace_cell [get_cells $name] $previous
  lassign [dict get $::swaps $name] original final rules slack
  if {$previous eq $original} {
    dict unset ::swaps $name
  } else {
    dict set ::swaps $name [list $original $previous [lrange $rules 0 end-1] $slack]
  }
}

# undo the batch's swaps on every path below the margin, until no such path holds one
proc revert_paths {batch_name rule_name} {
  upvar $batch_name batch
  set reverted 0
  for {set round 0} {$round < 50} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $::margin -group_path_count 100000 -endpoint_path_count 1]
    set culprits [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst_name [get_full_name [$pin instance]]
        if {[dict exists $batch $inst_name]} { dict set culprits $inst_name 1 }
      }
    }
    if {[dict size $culprits] == 0} break
    foreach name [dict keys $culprits] {
      undo_swap $name [dict get $batch $name]
      dict unset batch $name
      dict set ::rejected($rule_name) $name 1
      incr reverted
    }
  }
  return $reverted
}

say [format "start: worst setup slack %.1f ps" [worst]]

if {[info exists ::env(LPM_START_SWAPS)] && $::env(LPM_START_SWAPS) ne ""} {
  # apply an earlier session's swaps, then undo those on paths below the margin in this session's mode; an undone
  # cell goes back to its original master
  set handle [open $::env(LPM_START_SWAPS)]
  gets $handle
  set batch [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name original final rules slack
    replace_cell [get_cells $name] $final
    dict set swaps $name [list $original $final [split $rules +] $slack]
    dict set batch $name $original
  }
  close $handle
  set rejected(check) [dict create]
  say "applied [dict size $swaps] swaps"
  set reverted [revert_paths batch check]
  say [format "check in this mode: %d cells set back (rule revert-path), worst setup slack %.1f ps" $reverted [worst]]
} else {
  set rejected(slvt-to-lvt) [dict create]
  set rejected(lvt-to-rvt) [dict create]
  foreach bin $::env(LPM_BINS) {
    foreach {rule_name from_vt to_vt} {slvt-to-lvt SL L lvt-to-rvt L R} {
      set batch [dict create]
      foreach inst $swappable {
        set name [$inst getName]
        if {[dict exists $rejected($rule_name) $name]} continue
        set current [[$inst getMaster] getName]
        lassign [flavour $current] base vt
        if {$vt ne $from_vt} continue
        set slack [cell_slack $inst]
        if {$slack < $bin} continue
        set target ${base}_ASAP7_75t_$to_vt
        if {[get_lib_cells -quiet */$target] eq ""} continue
        replace_cell [get_cells $name] $target
        record_swap $name $current $target $rule_name [format %.1f $slack]
        dict set batch $name $current
      }
      set chosen [dict size $batch]
      set reverted [revert_paths batch $rule_name]
      say [format "bin %s ps, rule %s: %d swapped, %d set back (rule revert-path), worst setup slack %.1f ps" \
        $bin $rule_name $chosen $reverted [worst]]
    }
  }
}

# limits after the swaps: a higher threshold drives more weakly
foreach {kind command} {slew sta::max_slew_violation_count capacitance sta::max_capacitance_violation_count fanout sta::max_fanout_violation_count} {
  if {[catch {$command} count]} {
    say "error: could not count the $kind violations: $count"
    exit 1
  }
  say "$kind limit violations: $count"
}
report_check_types -max_slew -max_capacitance -violators -digits 1

set out [open $::env(LPM_OUT)/swaps.tsv w]
puts $out "instance\toriginal\tfinal\trules\tslack_ps"
set counts [dict create]
dict for {name values} $swaps {
  lassign $values original final rules slack
  puts $out [join [list $name $original $final [join $rules +] $slack] \t]
  dict incr counts "[lindex [flavour $original] 1]-[lindex [flavour $final] 1]"
}
close $out
dict for {pair count} $counts { say "swaps $pair: $count" }
say [format "end: worst setup slack %.1f ps, %d cells swapped" [worst] [dict size $swaps]]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

if {[info exists ::env(LPM_WRITE_DB)] && $::env(LPM_WRITE_DB) ne ""} {
  write_db $::env(LPM_WRITE_DB)
  say "database written: $::env(LPM_WRITE_DB)"
}
