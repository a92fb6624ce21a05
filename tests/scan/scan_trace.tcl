read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# the scan loads of a net, looked for through buffers and inverters
# Returns a list of {kind object inversions}, kind being si or port.
proc scan_loads {net inversions depth} {
  set found {}
  if {$depth > 20} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "SI"} { lappend found [list si $iterm $inversions] }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# bad inputs edit the database before the trace, with the procs above
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}

set total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr total }
}

set table [open $out/chains.tsv w]
puts $table "chain\tlength\tinversions\tlast\tstatus"
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set order [open $out/order_$chain.txt w]
  set length 0
  set inversions 0
  set last "-"
  set status ok
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if {$net eq "NULL"} { set status "scan_in open" }

  while {$status eq "ok"} {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] == 0} {
      set status "broken after $last"
      break
    }
    if {[llength $loads] > 1} {
      set status "forks after $last into [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { set status "ends on [$object getName]" }
      break
    }
    set flop [$object getInst]
    set name [$flop getName]
    if {[dict exists $on_chain $name]} {
      set status "loops back to $name"
      break
    }
    dict set on_chain $name $chain
    puts $order $name
    incr length
    incr inversions
    set last $name
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set status "QN of $name open"
    }
  }
  close $order
  puts $table "$chain\t$length\t$inversions\t$last\t$status"
  puts [format "trace: chain %d, %d flops, %d inversions, %s" $chain $length $inversions $status]
}
set orphans [expr {$total - [dict size $on_chain]}]
puts $table "all\t$total\t-\t-\t[expr {$orphans == 0 ? "ok" : "$orphans flops on no chain"}]"
close $table
puts "trace: $total scan flops, $orphans on no chain"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist.v
