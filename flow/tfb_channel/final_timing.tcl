set database $::env(FINAL_DB)
set out $::env(REPORT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set here [file dirname [info script]]

# ROUTED DESIGN AT BOTH CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/tfb_channel_flow.sdc
set_propagated_clock [all_clocks]

source $here/corner_spef.tcl
foreach corner {slow fast} {
  read_corner_spef [file rootname $database].spef $corner $out $corner
}

# TIMING
# Both modes at once, as the flow repaired them. Paths that only the free
# scan controls open (test_mode into the SRAM enables) read worse here than
# in either mode of sign-off.
set summary [open $out/timing_summary.txt w]
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 3 }
    set slacks [regexp -all -inline -line {^\S.*\s(-?[\d.]+)$} $text]
    set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
    puts $summary "$corner $check: worst slack $worst ns"
  }
}
with_output_to_variable setup_total { report_tns -max -digits 3 }
with_output_to_variable hold_total { report_tns -min -digits 3 }
puts $summary "[string trim $setup_total], [string trim $hold_total]"
close $summary
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $out/worst_setup.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $out/worst_hold.txt

# SRAM INPUTS
source $here/sram_inputs.tcl
report_sram_inputs $out/sram_inputs.txt
