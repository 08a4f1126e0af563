# CELLS AND CONNECTIONS
# Every placed cell but fill and decap, with its box and the nets on its
# signal pins, and every port with its net, for the change's plan.
read_db $::env(QUERY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set out [open $::env(QUERY_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set line [join [list I [$inst getName] [$master getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    [$inst getPlacementStatus]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      append line "\t[[$iterm getMTerm] getName]=[$net getName]=[[$iterm getMTerm] getIoType]"
    }
  }
  puts $out $line
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $out [join [list P [$bterm getName] [$net getName] [$bterm getIoType]] "\t"]
  }
}
close $out
