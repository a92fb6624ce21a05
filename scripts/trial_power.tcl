read_db $::env(LPM_DB)
set block [ord::get_db_block]

# reference instance powers, and their mean by master and name class
# A trial layout keeps the synthesized names of the reference run, but its
# repair, tree and hold buffers are new. Each instance missing from the table
# takes the mean power of the reference's instances of its master and class
# (the name up to its first digit or underscore), or of its master alone.
proc name_class {name} {
  set leaf [lindex [split $name .] end]
  if {[regexp {^([a-z_]+?)[_0-9]} $leaf -> class] && ![string match _* $leaf]} { return $class }
  return flat
}
set reference [dict create]
set sums [dict create]
set channel [open $::env(LPM_REFERENCE)]
gets $channel header
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set name [string map {\\ {}} [lindex $fields 0]]
  set master [lindex $fields 1]
  set watts [lindex $fields end]
  dict set reference $name [list $master $watts]
  foreach key [list "$master [name_class $name]" "$master *"] {
    dict update sums $key entry { lappend entry $watts }
  }
}
close $channel
set means [dict create]
dict for {key values} $sums {
  dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set filled 0
set filled_watts 0.0
set channel [open $::env(LPM_OUT) w]
puts $channel $header
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $reference $name] && [lindex [dict get $reference $name] 0] eq $master} {
    set watts [lindex [dict get $reference $name] 1]
  } else {
    set watts 0.0
    foreach key [list "$master [name_class $name]" "$master *"] {
      if {[dict exists $means $key]} { set watts [dict get $means $key]; break }
    }
    incr filled
    set filled_watts [expr {$filled_watts + $watts}]
  }
  puts $channel "$name\t$master\t0\t0\t0\t$watts"
}
close $channel
utl::info FLW 986 [format "%d instances took a mean power, %.2f mW in all" $filled [expr {$filled_watts * 1e3}]]
