# Removes the M7 track grid and the floorplan's record of the netlist area; the checks that need them must fail, not pass.
source [file join [file dirname [info script]] layout_expect.tcl]
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M7]]
odb::dbProperty_destroy [odb::dbStringProperty_find $block layout_outline]

expect_findings missing_sections {
  {{reserved M7 tracks empty} {^no M7 track grid}}
  {{grid within 20 % of the M6 and M7 tracks} {^track-share script stopped}}
  {{outline 1.6:1 at 50 % starting utilization} {recorded no netlist area}}
}
