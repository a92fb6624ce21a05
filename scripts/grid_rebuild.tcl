read_db $::env(LPM_DB)
set block [ord::get_db_block]

# signal wires, the grid, its pins and the reserved-track obstructions go
# pdngen lays no strap through a routed wire or an M7 obstruction, so the grid
# is rebuilt on the placement alone.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin } }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { odb::dbObstruction_destroy $obstruction }
}

source $::env(LAYOUT_DIR)/pdn.tcl
source $::env(LAYOUT_DIR)/reserved_tracks.tcl
if {[info exists ::env(LPM_GRID_HOOK)] && $::env(LPM_GRID_HOOK) ne ""} { source $::env(LPM_GRID_HOOK) }
write_db $::env(LPM_OUT)/grid.odb
write_def $::env(LPM_OUT)/grid.def
