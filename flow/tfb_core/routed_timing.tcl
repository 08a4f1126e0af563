# SETUP ON THE ROUTED WIRES
# The repair at global route sizes cells by that route's estimate, and the
# detailed route and the antenna diodes take some paths below the margin
# that it aimed for, such as an SRAM read path whose first gate drives a
# long wire. This round times the extracted wires at both corners and sizes
# cells up on paths under the margin, with no buffers and no moves; the
# nets of each resized cell are routed again. This extraction reads setup
# slack some 0.05 ns above sign-off's, so the margin is 0.2 ns.
#
# The raw reset runs to the partitions through a chain of some twenty
# buffers along the strip, which the constraints bound only at 6.0 ns, and
# which the repair at global route builds anew with each layout, 0.5 ns
# faster or slower. The interface specification bounds the edge that takes
# a change of rst_core_n at 3.5 ns after it (make check-reset-arrival),
# which the chain to u_chan3 can miss. The round therefore aims the reset's
# paths to the partitions' pins at 4.7 ns, which with the partitions'
# recovery check at those pins and the margin leaves the pins about 3.7 ns
# after the port.
proc routed_setup_round {margin} {
  set block [ord::get_db_block]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_2_route_repair.spef]
  write_spef $spef
  read_spef $spef
  report_worst_slack -max -digits 3

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set_max_delay 4.7 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_chan*/rst_core_n]
  repair_timing -setup -setup_margin $margin -sequence sizeup
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      puts "Resized $name: [dict get $masters $name] to [[$inst getMaster] getName]"
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
        lappend nets $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  puts "Routed setup: [llength $resized] cells resized, [llength $nets] nets routed again"
  return [llength $resized]
}

