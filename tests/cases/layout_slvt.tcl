# Swaps every standard cell that has an SLVT twin to it; the layout check must find the SLVT share above its limit.
source [file join [file dirname [info script]] layout_expect.tcl]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_(L|R)$} [$master getName] -> stem]} { continue }
  set twin [$db findMaster ${stem}_SL]
  if {$twin eq "NULL"} { continue }
  $inst setDoNotTouch 0
  if {[$inst swapMaster $twin]} { incr swapped }
}
puts "case: $swapped cells swapped to SLVT"

expect_findings slvt {
  {{SLVT at most 32 % of instances} {^SLVT [0-9]+ of [0-9]+ standard cells, [0-9.]+ %, above 32 %}}
}
