set lef $::env(READ_LEF)
set cell_name $::env(READ_CELL)
set pin_list $::env(READ_PINS)

read_lef $::env(READ_TECH_LEF)
read_lef $lef
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL"} {
  puts "FAIL $lef: no macro $cell_name"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  puts "FAIL $lef: $cell_name is of class [$master getType], not BLOCK"
  exit 1
}

# PINS
# Each pin must have a shape, and both supplies must be there.
set signals {}
set supplies {}
foreach pin [$master getMTerms] {
  set shapes 0
  foreach port [$pin getMPins] {
    incr shapes [llength [$port getGeometry]]
  }
  if {$shapes == 0} {
    puts "FAIL $lef: pin [$pin getName] has no shape"
    exit 1
  }
  if {[$pin getSigType] in {POWER GROUND}} {
    lappend supplies [$pin getName]
  } else {
    lappend signals [$pin getName]
  }
}
foreach supply {VDD VSS} {
  if {$supply ni $supplies} {
    puts "FAIL $lef: no supply pin $supply"
    exit 1
  }
}

set file [open $pin_list w]
puts $file [join [lsort $signals] \n]
close $file
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "PASS %s: %s %.2f x %.2f um, %d signal pins, supplies %s" $lef $cell_name \
  [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}] \
  [llength $signals] [lsort $supplies]]
