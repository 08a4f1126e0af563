set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set gap $::env(CHANNEL_GAP)
set halo $::env(SRAM_HALO)

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc keep_cells_off {llx lly urx ury} {
  create_blockage -region [list $llx $lly $urx $ury]
}

# PARTITIONS
# The first two partitions sit west of the top region, the other two east of
# it. The eastern pair is mirrored so that every top-facing edge looks at the
# centre.
lassign [master_size tfb_channel] partition_width partition_height
set partitions [instances_of tfb_channel]
set west_count [expr {[llength $partitions] / 2}]
set partition_y [expr {$core_lly + $::env(SOUTH_CORRIDOR_HEIGHT)}]
set x [expr {$core_llx + $::env(WEST_STRIP_WIDTH)}]
set index 0
foreach name $partitions {
  if {$index == $west_count} {
    set top_llx $x
    set x [expr {$x + $::env(TOP_REGION_WIDTH) + $gap}]
  }
  set orient [expr {$index < $west_count ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $partition_y] -orientation $orient -exact
  set x [expr {$x + $partition_width + $gap}]
  incr index
}
set top_urx [expr {$top_llx + $::env(TOP_REGION_WIDTH)}]
set top_lly $partition_y
set top_ury [expr {$partition_y + $partition_height}]
puts "Top region [format %.2f $top_llx] to [format %.2f $top_urx] um"

# CONFIGURATION SRAMS
# Side by side along the top region's north edge, pins down towards the
# logic, beam 0 to the west. Their halos stay under 15 um because the pair
# alone takes 833 um of the 950 um region.
lassign [master_size RM_IHPSG13_1P_512x32_c2_bm_bist] config_width config_height
set config_y [expr {$top_ury - $config_height}]
set x [expr {($top_llx + $top_urx) / 2.0 - $config_width - $halo / 2.0}]
foreach name [instances_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
  place_macro -macro_name $name -location [list $x $config_y] -orientation R0
  keep_cells_off [expr {$x - $halo}] [expr {$config_y - $halo}] \
    [expr {$x + $config_width + $halo}] $top_ury
  set x [expr {$x + $config_width + $halo}]
}

# TUNE LOG SRAMS
# Stacked against the region's east side, facing each other across the
# tracker band. The register port takes the column left free to the west.
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] log_width log_height
set log_x [expr {$top_urx - $halo - $log_width}]
lassign [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist] log_upper log_lower
set upper_y [expr {$config_y - $::env(CONFIG_BAND_HEIGHT) - $log_height}]
place_macro -macro_name $log_upper -location [list $log_x $upper_y] -orientation R0
place_macro -macro_name $log_lower -location [list $log_x $top_lly] -orientation MX
keep_cells_off [expr {$log_x - $halo}] [expr {$upper_y - $halo}] \
  [expr {$log_x + $log_width + $halo}] [expr {$upper_y + $log_height + $halo}]
keep_cells_off [expr {$log_x - $halo}] $top_lly \
  [expr {$log_x + $log_width + $halo}] [expr {$top_lly + $log_height + $halo}]

foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TOP LOGIC FENCE
# Global placement keeps the top's own cells in its region, with the
# corridor pieces above and below it, so that the corridors over the
# partitions stay free for repeaters. Port buffers come later and stay out.
# The fence is lifted after global placement.
set fence [odb::dbRegion_create $block top_logic]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr {round($top_llx * $dbu)}] [$core yMin] \
  [expr {round($top_urx * $dbu)}] [$core yMax]
set members [odb::dbGroup_create $fence top_logic]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    $members addInst $inst
  }
}
