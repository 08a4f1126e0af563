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
# Rows less the placement blockages over them, so that no module is locked
# inside an SRAM's halo.
set row_pieces {}
set handle [open $spare_rows w]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set cut [$blockage getBBox]
    if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {[$cut xMin] > $x0} {
        lappend kept [list $x0 [expr {min($x1, [$cut xMin])}]]
      }
      if {[$cut xMax] < $x1} {
        lappend kept [list [expr {max($x0, [$cut xMax])}] $x1]
      }
    }
    set pieces {}
    foreach piece $kept {
      if {[lindex $piece 1] > [lindex $piece 0]} {
        lappend pieces $piece
      }
    }
  }
  foreach piece $pieces {
    dict lappend row_pieces [$box yMin] $piece
    puts $handle [format "%.3f %.3f %.3f %.3f" [expr {[lindex $piece 0] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[lindex $piece 1] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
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
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set module_width [expr {round(40.0 * $dbu)}]
set module 0
set cells 0
set locked 0
set taken {}
set handle [open $spare_anchors r]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    if {$line ne ""} {
      utl::info FLW 950 "Spare grid: [string range $line 2 end]"
    }
    continue
  }
  lassign $line anchor_x anchor_y block_x0 block_x1 block_y0 block_y1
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

  # LAYOUT
  # The module's cells go in rows of up to 40 um inside its block of rows,
  # centred on the anchor, and are locked there, so that detailed placement
  # legalizes the logic around them. A module that would overlap another is
  # left to the legalizer.
  set left [expr {round($block_x0 * $dbu)}]
  set left [expr {[$core xMin] + (($left - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  set right [expr {round($block_x1 * $dbu)}]
  set right [expr {[$core xMin] + (($right - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {round($block_y0 * $dbu)}]
  set top [expr {round($block_y1 * $dbu)}]
  set width [expr {min($module_width, (($right - $left) / $site_width) * $site_width)}]
  set spots {}
  set x 0
  set y 0
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$x > 0 && $x + $cell_width > $width} {
      set x 0
      incr y $row_height
    }
    lappend spots [list $x $y]
    incr x $cell_width
  }
  set height [expr {$y + $row_height}]
  set origin_x [expr {round($anchor_x * $dbu) - $width / 2}]
  set origin_x [expr {min(max($origin_x, $left), $right - $width)}]
  set origin_x [expr {$left + (($origin_x - $left) / $site_width) * $site_width}]
  set origin_y [expr {round($anchor_y * $dbu) - $height / 2}]
  set origin_y [expr {min(max($origin_y, $bottom), $top - $height)}]
  set origin_y [expr {$bottom + (($origin_y - $bottom) / $row_height) * $row_height}]
  set box [list $origin_x $origin_y [expr {$origin_x + $width}] [expr {$origin_y + $height}]]
  set status LOCKED
  foreach other $taken {
    if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
        [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
      set status PLACED
    }
  }
  if {$height > $top - $bottom} {
    set status PLACED
  }
  foreach inst $members spot $spots {
    set x [expr {$origin_x + [lindex $spot 0]}]
    set y [expr {$origin_y + [lindex $spot 1]}]
    set inside 0
    if {[dict exists $row_pieces $y]} {
      foreach piece [dict get $row_pieces $y] {
        if {[lindex $piece 0] <= $x && $x + [[$inst getMaster] getWidth] <= [lindex $piece 1]} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      set status PLACED
    }
  }
  lappend taken $box
  foreach inst $members spot $spots {
    set y [expr {$origin_y + [lindex $spot 1]}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [expr {$origin_x + [lindex $spot 0]}] $y
    $inst setPlacementStatus $status
    if {![string match *_sdff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    incr cells
  }
  if {$status eq "LOCKED"} {
    incr locked
  }
  foreach net [concat [list $high] $low_nets] {
    $net setDoNotTouch 1
  }
}
close $handle
global_connect
utl::info FLW 951 "Spare cells: $module modules, $cells cells, $locked modules locked in place"
