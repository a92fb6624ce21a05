# bad input for the scan shift: the SI pin of the 1000th flop of chain 4 is left open
set net [[$block findBTerm "scan_in\[4\]"] getNet]
for {set step 1} {$step <= 1000} {incr step} {
  set loads [scan_loads $net 0 0]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "si"} {
    utl::error FLW 972 "chain 4 has no single flop at $step"
  }
  set flop [[lindex $loads 0 1] getInst]
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
puts "case: SI of [$flop getName] left open"
