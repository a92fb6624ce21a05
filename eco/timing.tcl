# timing of a routed database at one corner, from extracted parasitics, and the worst paths through new cells
foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}
read_db $::env(LPM_DB)
foreach sdc $::env(LPM_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach group {clk_core clk_ctl} {
  set setup [find_timing_paths -path_group $group -path_delay max]
  set hold [find_timing_paths -path_group $group -path_delay min]
  puts [format "worst %s: setup %.1f ps, hold %.1f ps" $group [get_property $setup slack] [get_property $hold slack]]
}

# paths through cells that are not in the start database
set new_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(LPM_NEW_CELLS) [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend new_pins [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
}
puts "new cell outputs: [llength $new_pins]"
if {[llength $new_pins] > 0} {
  report_checks -through [get_pins $new_pins] -path_delay max -group_path_count 5 -format end
  report_checks -through [get_pins $new_pins] -path_delay min -group_path_count 5 -format end
  report_checks -through [get_pins $new_pins] -path_delay max -fields {slew cap fanout} -digits 1
}
