source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/keepouts.tcl

# port buffers
# Every port that switches needs a buffer. Repair may fold one into the logic
# behind it, and rst_core_n had lost its own before placement ended, so a
# missing input buffer is put back and all are kept from repair. The buffer
# starts at the mean place of its loads, since a pin on the south edge can lie
# in a leaf pin channel, which has no rows.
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
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set loads [llength [$net getITerms]]
    set location [list [expr {$sum_x / $loads / $dbu}] [expr {$sum_y / $loads / $dbu}]]
    set name [regsub -all {[][]} [$bterm getName] _]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_SL \
      -location $location -buffer_name port_buffer_$name -net_name port_net_$name]
    set buffers [list [$block findInst [get_full_name $buffer]]]
    incr added
  }
  foreach inst $buffers {
    set_dont_touch [get_cells [$inst getName]]
    incr kept
  }
}
utl::info FLW 985 "$added port buffers added, $kept kept from repair"
