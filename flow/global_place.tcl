source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/keepouts.tcl

# port buffers
# Timing repair may fold a port's buffer into the logic behind it, as it did on
# rst_core_n, and every port that switches needs one: keep them as placed.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  if {[$bterm getName] in {clk_core clk_ctl}} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
    }
  }
}
utl::info FLW 985 "$kept port buffers kept from repair"
