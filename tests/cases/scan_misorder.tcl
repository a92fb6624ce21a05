# bad input for the scan shift: the SI pins of two flops change places
# The 700th flop of chain 1 and the 1600th of chain 3 are taken, so both
# chains change length and the longer one no longer flushes in its window.
proc scan_flop_at {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 1} {$step <= $position} {incr step} {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "si"} {
      utl::error FLW 971 "chain $chain has no single flop at $step"
    }
    set flop [[lindex $loads 0 1] getInst]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

set first [[scan_flop_at 1 700] findITerm SI]
set second [[scan_flop_at 3 1600] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "case: SI of [[$first getInst] getName] and [[$second getInst] getName] swapped"
