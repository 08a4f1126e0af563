# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]

# CORE GRID
# The ring's horizontal sides and the long straps are on TopMetal2, the
# ring's vertical sides on TopMetal1 so that straps of both nets can reach
# them. The ring sides are 10 um wide and stand 5 um apart (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Straps of 5 um stay out of TM2.bR. Each is centred between two TopMetal2
# tracks (a multiple of 4 um), so it takes only two of the tracks that the
# top's buses use. Half the pitch is a multiple of 4 um for the same reason.
set strap_width 5.0
set strap_pitch 144.0
set first_centre [expr {ceil(($core_lly + 20.0) / 4.0) * 4.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -starts_with POWER \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -pitch $strap_pitch \
  -offset [expr {$first_centre - $core_lly}] -extend_to_core_ring

# TopMetal1 pairs stand every 75.6 um over each column that has rows: the
# west strip, the top region, and the partitions, over which only the pieces
# in the corridors remain. The channels between them have no rows and no
# straps, which leaves them to the signals that climb to TopMetal2.
set gap $::env(CHANNEL_GAP)
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfb_channel"} {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set edges [lsort -real -index 0 $edges]
set columns [list [list $core_llx [lindex $edges 0 0]]]
foreach partition $edges next [concat [lrange $edges 1 end] {{}}] {
  lappend columns $partition
  if {$next ne "" && [lindex $next 0] - [lindex $partition 1] > 2 * $gap} {
    lappend columns [list [expr {[lindex $partition 1] + $gap}] [expr {[lindex $next 0] - $gap}]]
  }
}

set pair_width 4.0
set pair_spacing 4.0
set pair_span [expr {2 * $pair_width + $pair_spacing}]
set pair_pitch 75.6
foreach column $columns {
  lassign $column left right
  set width [expr {$right - $left}]
  if {$width < $pair_span + 2.0} {
    continue
  }
  set count [expr {max(1, int($width / $pair_pitch))}]
  set first [expr {$left + ($width - ($count - 1) * $pair_pitch - $pair_span) / 2.0 + $pair_width / 2.0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $pair_width -spacing $pair_spacing \
    -starts_with POWER -pitch $pair_pitch -number_of_straps $count \
    -offset [expr {$first - $core_llx}] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross the macros' upright Metal4 supply pins and meet the
# TopMetal1 straps above.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "tfb_channel"} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -voltage_domains CORE -cells [lsort -unique $srams]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION GRID
# Each partition brings its own TopMetal1 straps as supply pins.
define_pdn_grid -name partition -macro -voltage_domains CORE -cells tfb_channel
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
