# TIE CELLS
# The SRAMs' unused inputs (mask, BIST and spare data bits) and A_DLY are
# constants, over 200 pins a macro. A tie cell for each pin would add about
# 2,000 cells, so each tie cell here drives up to 8 neighbouring pins of one
# macro and stands in the band just outside the macro's keep-out. Other
# constant loads and ports share tie cells in groups of 8 as well.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set group_size 8
set keep_out [expr {round((7.56 + 3.78) * $dbu)}]

proc load_position {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

set made 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
      set output [[$iterm getMTerm] getName]
    }
  }

  # Loads by macro, in the order of their pins along its edge.
  set groups {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set key [expr {[[$load getMaster] isBlock] ? [$load getName] : "logic"}]
    dict lappend groups $key $iterm
  }
  foreach bterm [$tie_net getBTerms] {
    dict lappend groups logic $bterm
  }

  dict for {key iterms} $groups {
    if {$key ne "logic"} {
      set macro [$block findInst $key]
      set iterms [lsort -command {apply {{a b} { expr {[load_position $a] - [load_position $b]} }}} $iterms]
      set box [$macro getBBox]
      set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $keep_out : [$box yMax] + $keep_out}]
    }
    for {set first 0} {$first < [llength $iterms]} {incr first $group_size} {
      set members [lrange $iterms $first [expr {$first + $group_size - 1}]]
      # The cell and its net must not share a name, which a Verilog reader
      # of the netlist would take for the cell.
      set name "[dict get {sg13g2_tielo constant_low sg13g2_tiehi constant_high} [$master getName]]_$made"
      set cell [odb::dbInst_create $block $master "${name}_tie"]
      set net [odb::dbNet_create $block $name]
      [$cell findITerm $output] connect $net
      foreach term $members {
        $term disconnect
        $term connect $net
      }
      if {$key ne "logic"} {
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $members { load_position $iterm }]] / [llength $members]}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr made
    }
  }

  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}
utl::info FLW 920 "$made tie cells drive the constant inputs"
