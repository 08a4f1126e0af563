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
# partition. The wire into an outer partition's input gets a strong driver
# likewise, because a register alone gave it over 1 ns of slew.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set driver_master [[ord::get_db] findMaster sg13g2_buf_8]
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

proc far_partition_pin {net region_box reach output} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] == $output && [[$inst getMaster] getName] eq "tfb_channel"} {
      set box [$inst getBBox]
      set gap [expr {max([$region_box xMin] - [$box xMax], [$box xMin] - [$region_box xMax])}]
      return [expr {$gap > $reach}]
    }
  }
  return 0
}

set kept 0
set driven 0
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

  set far [far_partition_pin $net $region_box $reach 1]
  if {[far_partition_pin $net $region_box $reach 0]} {
    set partition_pin ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "tfb_channel"} {
        set partition_pin $iterm
      }
    }
    set name [$net getName]
    set driver [odb::dbInst_create $block $driver_master ${name}_driver]
    set wire_net [odb::dbNet_create $block ${name}_wire]
    $partition_pin disconnect
    $partition_pin connect $wire_net
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $wire_net
    $fence addInst $driver
    $driver setDoNotTouch 1
    $wire_net setDoNotTouch 1
    incr driven
    incr kept
    continue
  }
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
puts "Boundary wires kept whole: $kept, of which $split end in a buffer ($repeated from an outer partition) and $driven start at a driver into an outer partition"
