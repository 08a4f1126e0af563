# SPARE CELLS
# Spare modules on a regular grid over the level's standard-cell rows, made
# after global placement and before detailed placement, so that the logic
# legalizes around them. Each module holds 2 NAND2, 2 NOR2, 2 inverters, an
# AND2, an OR2, an XOR2, a MUX2, an AOI21, an OAI21, a buffer of drive 4 and
# 2 scan flops with asynchronous reset, with every input on tie cells of
# its own and every output open. Liberty's fanout limit of 8 holds for tie
# cells too, so the 36 inputs take one tie-high and four tie-low cells. The
# flops' clock pins are tied low, so they are in no clock tree and no scan
# chain; their reset is tied inactive. Gates and tie cells get dont_touch;
# the flops are left free, since a dont_touch flop stops the tree builder.
# SPARE_PITCH is the grid's square, SPARE_REACH the distance from any row
# point to a module beyond which a module is added (flow/spare_grid.py).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_rows [file join $::env(RESULTS_DIR) spare_rows.txt]
set spare_anchors [file join $::env(RESULTS_DIR) spare_modules.txt]
set handle [open $spare_rows w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $handle [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
exec python3 [file join $::env(PROJECT_DIR) flow spare_grid.py] $spare_rows \
  $::env(SPARE_PITCH) $::env(SPARE_REACH) $spare_anchors

# kind, master, count, inputs
set spare_mix {
  nand2 sg13g2_nand2_1 2 {A B}
  nor2 sg13g2_nor2_1 2 {A B}
  inv sg13g2_inv_1 2 {A}
  and2 sg13g2_and2_1 1 {A B}
  or2 sg13g2_or2_1 1 {A B}
  xor2 sg13g2_xor2_1 1 {A B}
  mux2 sg13g2_mux2_1 1 {A0 A1 S}
  aoi21 sg13g2_a21oi_1 1 {A1 A2 B1}
  oai21 sg13g2_o21ai_1 1 {A1 A2 B1}
  buf sg13g2_buf_4 1 {A}
  sdff sg13g2_sdfrbpq_1 2 {CLK D SCD SCE RESET_B}
}
# Pins on the tie-high cell: the flops' resets, the NAND2 and AND2 inputs.
proc spare_pin_high {kind pin} {
  return [expr {$pin eq "RESET_B" || $kind eq "nand2" || $kind eq "and2"}]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set module_width [expr {round(40.0 * $dbu)}]
set module 0
set cells 0
set handle [open $spare_anchors r]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    if {$line ne ""} {
      utl::info FLW 950 "Spare grid: [string range $line 2 end]"
    }
    continue
  }
  lassign $line anchor_x anchor_y
  set prefix [format "spare_m%03d" $module]
  incr module

  set high [odb::dbNet_create $block ${prefix}_hi]
  $high setSigType SIGNAL
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi_0]
  [$tie findITerm L_HI] connect $high
  set members [list $tie]
  set low_nets {}
  set low_loads 8

  foreach {kind master_name count inputs} $spare_mix {
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
      lappend members $inst
      foreach pin $inputs {
        if {[spare_pin_high $kind $pin]} {
          set net $high
        } else {
          if {$low_loads == 8} {
            set index [llength $low_nets]
            set net [odb::dbNet_create $block ${prefix}_lo$index]
            $net setSigType SIGNAL
            set low_tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_$index]
            [$low_tie findITerm L_LO] connect $net
            lappend members $low_tie
            lappend low_nets $net
            set low_loads 0
          }
          set net [lindex $low_nets end]
          incr low_loads
        }
        [$inst findITerm $pin] connect $net
      }
    }
  }

  # The module's cells in rows of about 40 um, centred on its anchor.
  set x0 [expr {round($anchor_x * $dbu - $module_width / 2)}]
  set y0 [expr {round($anchor_y * $dbu) - $row_height}]
  set x $x0
  set y $y0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x > $x0 && $x + $width > $x0 + $module_width} {
      set x $x0
      incr y $row_height
    }
    set place_x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set place_x [expr {[$core xMin] + (($place_x - [$core xMin]) / $site_width) * $site_width}]
    set place_y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    set place_y [expr {[$core yMin] + (($place_y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    if {![string match *_sdff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    incr x $width
    incr cells
  }
  foreach net [concat [list $high] $low_nets] {
    $net setDoNotTouch 1
  }
}
close $handle
global_connect
utl::info FLW 951 "Spare cells: $module modules, $cells cells"
