# bad input for the scan shift: the 100th flop of chain 7 is clocked by clk_core
# The trace still finds the chain whole, so only the flush can fail here.
set net [[$block findBTerm "scan_in\[7\]"] getNet]
for {set step 1} {$step <= 100} {incr step} {
  set loads [scan_loads $net 0 0]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "si"} {
    utl::error FLW 973 "chain 7 has no single flop at $step"
  }
  set flop [[lindex $loads 0 1] getInst]
  set net [[$flop findITerm QN] getNet]
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm clk_core] getNet]
puts "case: [$flop getName] clocked by clk_core"
