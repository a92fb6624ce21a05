# bad input for the clock report: one port register moved onto the clock
# port's own net, so that it is clocked far ahead of the tree's mean
foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}
read_db $::env(LPM_DB)
set block [ord::get_db_block]
set register "NULL"
foreach inst [$block getInsts] {
  if {[string match {u_lookup.in_valid_q*} [$inst getName]]} {
    set register $inst
  }
}
if {$register eq "NULL"} {
  utl::error FLW 990 "the port register of lkp_valid is missing"
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block findNet clk_core]
write_db $::env(LPM_BAD_DB)
