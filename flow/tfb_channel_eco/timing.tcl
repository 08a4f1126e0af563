# DESIGN AT BOTH CORNERS
# The flow's constraints, with the scan controls free so that repair also
# sees the shift paths, and the layer values of the partition's flow.
proc load_design {database} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/tfb_channel_flow.sdc
  set_propagated_clock [all_clocks]
  set ::env(PLATFORM_DIR) $platform
  source flow/tfb_channel/parasitics.tcl
  source flow/tfb_channel/corner_spef.tcl
}

# PARASITICS
# Release 1.0's extracted wires stand for the nets that the patch left
# alone, and the placement estimates for the others.
proc start_parasitics {folder} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_corner_spef $::env(ECO_START_SPEF) $corner $folder $corner
  }
}

# WORST SLACKS
proc report_slacks {file_name label} {
  set out [open $file_name a]
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 3 }
      set slacks [regexp -all -inline -line {^\S.*\s(-?[\d.]+)$} $text]
      set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
      puts $out "$label $corner $check: worst slack $worst ns"
    }
  }
  close $out
}

# NEW CELLS
# The patch plan names every cell that it added.
proc patch_cells {plan_file} {
  set names {}
  set plan [open $plan_file]
  while {[gets $plan line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
      lappend names [lindex [split $line] 1]
    }
  }
  close $plan
  return $names
}
