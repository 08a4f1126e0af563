set budget_file [lindex $argv 0]
set csv_file [lindex $argv 1]

source $budget_file
if {![info exists tfb_channel_budgets]} {
  puts stderr "FAIL $budget_file sets no tfb_channel_budgets"
  exit 1
}
if {[llength $tfb_channel_budgets] % 5 != 0} {
  puts stderr "FAIL tfb_channel_budgets in $budget_file is not a list of five fields a group"
  exit 1
}

proc quoted {text} {
  return "\"[string map {\" \"\"} $text]\""
}

set csv [open $csv_file w]
puts $csv "group,direction,max_ns,min_ns,ports"
foreach {group direction max min ports} $tfb_channel_budgets {
  if {$direction ni {in out} || ![string is double -strict $max] || ![string is double -strict $min]} {
    puts stderr "FAIL budget group $group: direction '$direction', max '$max', min '$min'"
    exit 1
  }
  puts $csv [join [list $group $direction $max $min [quoted [join $ports " "]]] ,]
}
close $csv
puts "[expr {[llength $tfb_channel_budgets] / 5}] budget groups written to $csv_file"
