# SRAM KEEP-OUTS
# Rows stop 2 rows above and below each SRAM, so the router reaches the pins
# on its long edges, and 10 sites beyond its east end. A placement blockage
# over the same ring keeps global placement out of it before legalization.
# The kit has no tap or end cells.
set halo_x 4.8
set halo_y 7.56
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
  }
}
