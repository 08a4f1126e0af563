set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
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
read_db $::env(PLACED_DB)

# The view leaves out the driving cell of the ports, which the top counts
# with its own drivers.
set ::tfb_timing_view 1
read_sdc constraints/tfb_channel.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name tfb_channel_$corner -cell_name tfb_channel $views/tfb_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tfb_channel.lef
}
