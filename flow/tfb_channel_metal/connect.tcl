# CONNECTIONS
# The plan's nets are made, and each planned pin leaves its old net for its
# new one. No cell is added, removed, resized or moved. The nets that lose
# or gain a pin are listed for the route stage.
read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set out $::env(METAL_DIR)

proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 960 "plan: no [string tolower $kind] $name in the database"
  }
  return $object
}

set cells [llength [$block getInsts]]
set lost [dict create]
set gained [dict create]
set connected 0
set plan [open $out/plan.txt]
while {[gets $plan line] >= 0} {
  set fields [split $line]
  switch [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        utl::error FLW 961 "plan: net [lindex $fields 1] exists already"
      }
      set net [odb::dbNet_create $block [lindex $fields 1]]
      $net setSigType SIGNAL
    }
    connect {
      lassign $fields - name pin net_name
      set inst [find Inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 962 "plan: no pin $pin on $name"
      }
      # Spare gates and tie nets keep dont_touch once wired
      set new [find Net $net_name]
      set old [$iterm getNet]
      set objects [list $inst $new]
      if {$old ne "NULL"} {
        lappend objects $old
      }
      set kept {}
      foreach object $objects {
        lappend kept [$object isDoNotTouch]
        $object setDoNotTouch 0
      }
      if {$old ne "NULL"} {
        dict set lost [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $new
      dict set gained $net_name 1
      foreach object $objects flag $kept {
        $object setDoNotTouch $flag
      }
      incr connected
    }
    default {
      utl::error FLW 963 "plan: unread line $line"
    }
  }
}
close $plan
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 964 "plan: the cell count changed"
}

# Nets that lost a pin are routed anew, since their old wire reaches a pin
# that is now on another net. Nets that only gained one keep their wire.
set report [open $out/lost_nets.txt w]
puts $report [join [lsort [dict keys $lost]] "\n"]
close $report
set report [open $out/gained_nets.txt w]
foreach name [lsort [dict keys $gained]] {
  if {![dict exists $lost $name]} {
    puts $report $name
  }
}
close $report
utl::info FLW 965 "$connected pins connected, [dict size $lost] nets lost a pin, [dict size $gained] gained one"
write_db $out/1_connect.odb
