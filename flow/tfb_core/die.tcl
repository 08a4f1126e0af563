# The strip is sized from the partition's outline: a west strip for the port
# buffers, two partitions, the top's own region and two more partitions, with
# a channel between neighbours and a repeater corridor along the north and
# south edges. The ring's margin is rounded to whole sites and rows so that
# the core keeps these sizes.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster tfb_channel]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set core_width [expr {$::env(WEST_STRIP_WIDTH) + 4 * $partition_width \
  + 4 * $::env(CHANNEL_GAP) + $::env(TOP_REGION_WIDTH)}]
set core_height [expr {$partition_height + $::env(NORTH_CORRIDOR_HEIGHT) \
  + $::env(SOUTH_CORRIDOR_HEIGHT)}]
set margin_x [expr {ceil($::env(RING_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(RING_MARGIN) / $row_height) * $row_height}]

set ::env(CORE_AREA) [list $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height \
  [lindex $::env(DIE_AREA) 2] [lindex $::env(DIE_AREA) 3]]
