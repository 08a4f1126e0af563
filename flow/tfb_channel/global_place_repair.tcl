# PORT BUFFERS AT THE PINS
# Global placement leaves each port's buffer near the register behind it,
# up to 700 um from the pin, so that the top's wire and the partition's own
# wire to the pin hang on one small buffer. Each port buffer is moved next
# to its pin, and each output's becomes an sg13g2_buf_4 (1.2 pF at the slow
# corner), which drives the top's wire to its first repeater. The later
# repairs see only the 15 fF of the port budget and would size it down
# again, so it is kept as it is. The repair below then buffers the wire
# inside the partition.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set output_master [[ord::get_db] findMaster sg13g2_buf_4]
set gap [expr {round(2.0 * $dbu)}]
set moved 0
set resized 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    $inst swapMaster $output_master
    $inst setDoNotTouch 1
    incr resized
  }
  set master [$inst getMaster]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMax] >= [$die xMax]} {
    set x [expr {[$core xMax] - $gap - [$master getWidth]}]
    set y [expr {$y - [$master getHeight] / 2}]
  } elseif {[$pin yMax] >= [$die yMax]} {
    set y [expr {[$core yMax] - [$master getHeight]}]
  } elseif {[$pin yMin] <= [$die yMin]} {
    set y [$core yMin]
  } else {
    continue
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 941 "$moved port buffers moved to their pins, $resized output buffers resized"

# ELECTRICAL REPAIR
# Timing-driven placement sizes and buffers only in its own estimate, so the
# saved placement gets the same repair of slew, load and fanout before its
# timing is read.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

source [file join $::env(PROJECT_DIR) flow spare_cells.tcl]
