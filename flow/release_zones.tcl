set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block layout_buffer_zones]
if {$property eq "NULL"} { utl::error FLW 943 "the floorplan recorded no buffer zones" }

# buffer zones open for repair
set released 0
foreach zone [$property getValue] {
  lassign $zone x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
      odb::dbBlockage_destroy $blockage
      incr released
      break
    }
  }
}
utl::info FLW 944 "$released buffer zones released"
