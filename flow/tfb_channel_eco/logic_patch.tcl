set start $::env(ECO_START_DB)
set out $::env(ECO_DIR)

read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PATCH
# The plan names nets and cells as the database does. New cells go where
# their pins pull them, and the placement stage makes them legal.
proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 950 "patch: no [string tolower $kind] $name in the database"
  }
  return $object
}

set plan [open $out/patch/plan.txt]
set counts [dict create net 0 cell 0 disconnect 0 connect 0 remove 0]
set new_cells {}
while {[gets $plan line] >= 0} {
  set fields [split $line]
  set action [lindex $fields 0]
  dict incr counts $action
  switch $action {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields - name master_name x y
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      lappend new_cells $inst
      $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2)}]
      $inst setPlacementStatus PLACED
    }
    disconnect {
      [[find Inst [lindex $fields 1]] findITerm [lindex $fields 2]] disconnect
    }
    connect {
      lassign $fields - name pin net
      [[find Inst $name] findITerm $pin] connect [find Net $net]
    }
    remove {
      odb::dbInst_destroy [find Inst [lindex $fields 1]]
    }
  }
}
close $plan
dict for {action count} $counts {
  utl::info FLW 951 "patch: $count lines $action"
}

# Nets that the swept cells leave without pins
set empty 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} {
    continue
  }
  odb::dbNet_destroy $net
  incr empty
}
utl::info FLW 952 "patch: $empty empty nets removed"
global_connect

# CHECK
# Every signal pin of a new cell must be on a net.
set open 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 953 "patch: [$inst getName]/[[$iterm getMTerm] getName] is open"
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 954 "patch: $open pins of new cells are open"
}

write_db $out/1_logic.odb
