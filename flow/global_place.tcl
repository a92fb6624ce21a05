source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/keepouts.tcl

# port buffers
# Every port that switches needs a buffer. Repair may fold one into the logic
# behind it, and rst_core_n had lost its own before placement ended, so a
# missing input buffer is put back at the pin and all are kept from repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  if {[$bterm getName] in {clk_core clk_ctl}} { continue }
  set buffers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    } else {
      incr others
    }
  }
  if {[$bterm getIoType] eq "INPUT" && ($others > 0 || [llength $buffers] == 0) && [llength [$net getITerms]] > 0} {
    lassign [$bterm getFirstPinLocation] placed x y
    set name [regsub -all {[][]} [$bterm getName] _]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_SL \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_buffer_$name -net_name port_net_$name]
    set buffers [list [$block findInst [get_full_name $buffer]]]
    incr added
  }
  foreach inst $buffers {
    set_dont_touch [get_cells [$inst getName]]
    incr kept
  }
}
utl::info FLW 985 "$added port buffers added, $kept kept from repair"
