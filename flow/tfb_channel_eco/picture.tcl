foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PATCHED REGION
# The box around every cell that the patch added, with some margin, and
# those cells highlighted over the placement: gates, registers and the clock
# gate. Highlights need the GUI session, offscreen. The wiring is left out,
# since it hides the cells at this scale.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name] && ![string match *kick_limit* $name] && ![string match *error_flags\\\[3\\\]* $name]
      && $name ne "u_regs.u_limit_gate.u_cell"} {
    continue
  }
  set bounds [$inst getBBox]
  set edges [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  if {$box eq ""} {
    set box $edges
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
  }
}
set margin [expr {20 * $dbu}]
set area [lmap value $box sign {-1 -1 1 1} { expr {($value + $sign * $margin) / double($dbu)} }]

select -type Inst -name {eco_*} -highlight 3
select -type Inst -name {*kick_limit*} -highlight 4
select -type Inst -name {*error_flags?3?*} -highlight 4
select -type Inst -name {u_regs.u_limit_gate.u_cell} -highlight 2
save_image -area $area -width 600 \
  -display_option [list "Layers/Metal1" false] \
  -display_option [list "Layers/Metal2" false] \
  -display_option [list "Layers/Metal3" false] \
  -display_option [list "Layers/Metal4" false] \
  -display_option [list "Layers/Metal5" false] \
  -display_option [list "Layers/TopMetal1" false] \
  -display_option [list "Layers/TopMetal2" false] \
  -display_option [list "Instances/Physical/*" false] \
  -display_option [list "Misc/Instances/Names" false] \
  $::env(PICTURE_PNG)
