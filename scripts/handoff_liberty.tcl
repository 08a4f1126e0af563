set liberty $::env(READ_LIBERTY)
set cell_name $::env(READ_CELL)
set pin_list $::env(READ_PINS)

if {[catch {read_liberty $liberty} message]} {
  puts "FAIL $liberty: $message"
  exit 1
}
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
  puts "FAIL $liberty: [llength $cells] cells named $cell_name"
  exit 1
}

# BIT PINS
# A bus is listed by its own name as well as by its bits.
set names [lmap pin [get_lib_pins -of_objects $cells] { get_property $pin name }]
set buses [dict create]
foreach name $names {
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict set buses $bus 1
  }
}
set bits [lsort [lmap name $names { if {[dict exists $buses $name]} continue; set name }]]

set file [open $pin_list w]
puts $file [join $bits \n]
close $file
puts "PASS $liberty: cell $cell_name, [llength $bits] pins"
