# Row pieces narrower than 15 um, such as the one between the two
# configuration SRAMs, are dropped: no cell can use them and the grid could
# not reach their rails.
cut_rows -row_min_width 15

# The channels beside the partitions are kept for routing alone, so their
# rows go too. Repeaters sit in the corridors above and below them, which
# keep their rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round($::env(CHANNEL_GAP) * $dbu)}]
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfb_channel"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] - $gap >= [$core xMin]} {
    lappend channels [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$box xMax] + $gap <= [$core xMax]} {
    lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
  }
}

foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set y [$box yMin]
    set pieces [list [list [$box xMin] [expr {min($x0, [$box xMax])}] ${name}_west] \
      [list [expr {max($x1, [$box xMin])}] [$box xMax] ${name}_east]]
    odb::dbRow_destroy $row
    foreach piece $pieces {
      lassign $piece from to piece_name
      set count [expr {($to - $from) / $site_width}]
      if {$count >= 1} {
        odb::dbRow_create $block $piece_name $site $from $y $orient HORIZONTAL $count $site_width
      }
    }
  }
}
