proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAM COLUMN
# One column on the west edge, flush with the core. Seen from the north:
# history even with its pins down, the history band, history odd with its
# pins up, phasor even with its pins down, the phasor band, phasor odd with
# its pins up. The two middle macros stand back to back, one keep-out apart.
set history_even [find_sram u_history*even*]
set history_odd [find_sram u_history*odd*]
set phasor_even [find_sram u_phasor*even*]
set phasor_odd [find_sram u_phasor*odd*]

set sram_height [expr {[[$history_even getMaster] getHeight] / double($dbu)}]
set back_gap 7.56
set band [expr {($core_top - $core_bottom - 4 * $sram_height - $back_gap) / 2.0}]
utl::info FLW 902 "SRAM bands are [format %.2f $band] um high"

set y_phasor_odd $core_bottom
set y_phasor_even [expr {$y_phasor_odd + $sram_height + $band}]
set y_history_odd [expr {$y_phasor_even + $sram_height + $back_gap}]
set y_history_even [expr {$core_top - $sram_height}]

place_macro -macro_name [$history_even getName] -location [list $core_left $y_history_even] -orientation R0
place_macro -macro_name [$history_odd getName] -location [list $core_left $y_history_odd] -orientation MX
place_macro -macro_name [$phasor_even getName] -location [list $core_left $y_phasor_even] -orientation R0
place_macro -macro_name [$phasor_odd getName] -location [list $core_left $y_phasor_odd] -orientation MX

foreach inst [list $history_even $history_odd $phasor_even $phasor_odd] {
  $inst setPlacementStatus FIRM
}
