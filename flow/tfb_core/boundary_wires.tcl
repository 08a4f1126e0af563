# A path between the top and a partition is one wire between two registers,
# run over the inner partitions on TopMetal2. Such a net is kept whole, so
# that no repair hangs repeaters on it: the nearest rows to a wire over a
# partition are in the corridors, hundreds of um away. Where the top's end
# of the wire also feeds other top logic, those loads move behind a buffer
# beside the driver first. Nets that reach a port, a tie cell or more than
# one partition are left to repair.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set fence [lindex [$block getGroups] 0]

proc local_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "tfb_channel"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set kept 0
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all $masters tfb_channel]] != 1 || [lsearch $masters sg13g2_tie*] >= 0} {
    continue
  }

  if {[llength $masters] > 2} {
    set loads [local_loads $net]
    set name [$net getName]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_local"]
    set local_net [odb::dbNet_create $block "${name}_local"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $local_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local_net
    if {$fence ne ""} {
      $fence addInst $buffer
    }
    incr split
  }
  $net setDoNotTouch 1
  incr kept
}
puts "Boundary wires kept whole: $kept, of which $split feed other logic through a buffer"
