set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set database $::env(VIEW_DB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# One corner in each session, so that no view takes another corner's delays.
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib} \
  typ {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}]
lassign [dict get $libraries $corner] cells memory
read_liberty $platform/lib/$cells
read_liberty $sram/lib/$memory
read_db $database

# CONSTRAINTS
# The view leaves out the driving cell of the ports, which the top counts
# with its own drivers. Scan controls are free, so the view carries the
# shift paths at the scan ports as well.
set ::tfb_timing_view 1
# Databases from the clock-tree stage (4_) on have a built tree.
set ::clock_tree_built [expr {[string index [file tail $database] 0] >= 4}]
read_sdc constraints/tfb_channel_flow.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# PARASITICS
set spef [file rootname $database].spef
if {[file exists $spef]} {
  source [file join [file dirname [info script]] corner_spef.tcl]
  read_corner_spef $spef $corner $views
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name tfb_channel_$corner -cell_name tfb_channel $views/tfb_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tfb_channel.lef
}
