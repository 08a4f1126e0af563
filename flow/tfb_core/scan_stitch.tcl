# Chains 0 to 2 take the clk_core flops, split into three columns from west
# to east, and chain 3 the clk_fabric flops. Each chain runs through its
# flops one band of four rows after the other, turning at each band's end.
set first_row [lindex [[ord::get_db_block] getRows] 0]
set band_height [expr {4.0 * [[$first_row getSite] getHeight] / [[ord::get_db_block] getDbUnitsPerMicron]}]

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc serpentine {flops band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $dbu / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage, which is a flop fed
# by a tie cell or by a flop of the other clock, through buffers if any.
proc synchronizer_input {inst domain_flops} {
  set driver [driver_of [[$inst findITerm D] getNet]]
  while {$driver ne "NULL" && $driver ne "port"
         && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || $driver eq "port"} {
    return 0
  }
  set driver_inst [$driver getInst]
  if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
    return 1
  }
  return [expr {[$driver_inst findITerm SCD] ne "NULL" && ![dict exists $domain_flops $driver_inst]}]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL. The port, or the port buffer in
# front of it, is taken off the tie and driven from the last flop through a
# buffer of its own.
proc drive_scan_out {port last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set sink $bterm
  set net [$bterm getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && $driver ne "port"
         && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL" || $driver eq "port"
      || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "$port is not tied off, so it cannot take a chain"
  }
  regsub -all {[][]} $port _ stem
  $sink disconnect
  set chain_net [odb::dbNet_create $block "${stem}chain"]
  $sink connect $chain_net
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${stem}driver"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  connect_kept [$buffer findITerm A] [output_net $last]
  [$buffer findITerm X] connect $chain_net
}

# The output of a port register is a boundary wire that repairs must leave
# whole. Its scan load is added with that flag lifted for the moment.
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    connect_kept [$inst findITerm SCD] $previous_net
    set previous_net [output_net $inst]
  }
  drive_scan_out "scan_out\[$chain\]" [lindex $flops end]
  puts "Scan chain $chain: [llength $flops] flops, last [[lindex $flops end] getName]"
}

proc end_away_from_synchronizer {flops domain_flops} {
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [synchronizer_input [lindex $flops $last] $domain_flops]} {
    incr last -1
  }
  if {$last < 0} {
    error "every flop of the chain is a synchronizer input"
  }
  return [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

proc as_set {items} {
  set members [dict create]
  foreach item $items {
    dict set members $item 1
  }
  return $members
}

# CORE CHAINS
set core_set [as_set [scan_flops clk_core]]
set core_flops {}
foreach inst [dict keys $core_set] {
  lassign [$inst getLocation] x y
  lappend core_flops [list $x $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set share [expr {int(ceil([llength $core_flops] / 3.0))}]
for {set chain 0} {$chain < 3} {incr chain} {
  set column {}
  foreach entry [lrange $core_flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] {
    lappend column [lindex $entry 1]
  }
  stitch $chain [end_away_from_synchronizer [serpentine $column $band_height] $core_set]
}

# FABRIC CHAIN
set fabric_set [as_set [scan_flops clk_fabric]]
stitch 3 [end_away_from_synchronizer [serpentine [dict keys $fabric_set] $band_height] $fabric_set]

global_connect
