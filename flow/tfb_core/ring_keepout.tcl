# The router does not know TM2.bR: a TopMetal2 line wider than 5 um needs
# 5 um to any line that runs beside it for over 50 um. Every such supply line
# gets a 3 um TopMetal2 keep-out along both long sides, which with the
# ordinary 2 um spacing holds signals 5 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set band [expr {round(3.0 * $dbu)}]
set wide [expr {round(5.0 * $dbu)}]
set long [expr {round(50.0 * $dbu)}]

set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      set x0 [$wire xMin]
      set y0 [$wire yMin]
      set x1 [$wire xMax]
      set y1 [$wire yMax]
      if {min($x1 - $x0, $y1 - $y0) <= $wide || max($x1 - $x0, $y1 - $y0) <= $long} {
        continue
      }
      if {$x1 - $x0 > $y1 - $y0} {
        odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $band}] $x1 $y0
        odb::dbObstruction_create $block $layer $x0 $y1 $x1 [expr {$y1 + $band}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$x0 - $band}] $y0 $x0 $y1
        odb::dbObstruction_create $block $layer $x1 $y0 [expr {$x1 + $band}] $y1
      }
      incr kept
    }
  }
}
puts "TopMetal2 keep-outs beside $kept wide supply lines"
