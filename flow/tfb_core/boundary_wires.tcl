# A path between the top and a partition is one wire between two registers,
# run over the inner partitions on TopMetal2. Such a net is kept whole, so
# that no repair hangs repeaters on it: the nearest rows to a wire over a
# partition are in the corridors, hundreds of um away. Where the top's end
# of the wire also feeds other top logic, those loads move behind a buffer
# beside the driver first. Nets that reach a port, a tie cell or more than
# one partition are left to repair.
#
# An outer partition's output pin is a register with a 0.30 pF limit, which
# the whole wire to the top's logic exceeds. Such a net gets a repeater in
# the same way, and after global placement the repeater moves to the top
# region's edge, so that the pin drives only the wire across the inner
# partition.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set fence [lindex [$block getGroups] 0]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(2 * $::env(CHANNEL_GAP) * $dbu)}]
set region_box [lindex [[$fence getRegion] getBoundaries] 0]

proc local_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "tfb_channel"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc far_partition_output {net region_box reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq "tfb_channel"} {
      set box [$inst getBBox]
      set gap [expr {max([$region_box xMin] - [$box xMax], [$box xMin] - [$region_box xMax])}]
      return [expr {$gap > $reach}]
    }
  }
  return 0
}

set kept 0
set split 0
set repeated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all $masters tfb_channel]] != 1 || [lsearch $masters sg13g2_tie*] >= 0} {
    continue
  }

  set far [far_partition_output $net $region_box $reach]
  if {[llength $masters] > 2 || $far} {
    set loads [local_loads $net]
    set name [$net getName]
    set buffer [odb::dbInst_create $block $buffer_master ${name}[expr {$far ? "_repeater" : "_local"}]]
    set local_net [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $local_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local_net
    $fence addInst $buffer
    incr split
    incr repeated $far
  }
  $net setDoNotTouch 1
  incr kept
}
puts "Boundary wires kept whole: $kept, of which $split end in a buffer ($repeated from an outer partition)"
