set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set database $::env(VIEW_DB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES
# One corner in each session, so that no view takes another corner's delays.
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib} \
  typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}]
lassign [dict get $libraries $corner] cells memory_suffix
read_liberty $platform/lib/$cells
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memory_suffix
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$memory_suffix
read_liberty $::env(CHANNEL_VIEWS)/tfb_channel_$corner.lib
read_db $database

# CONSTRAINTS
# The functional constraints without the ports' driving cell, which the
# chip's own drivers replace, so that no arc counts it twice.
set constraints $views/tfb_core_view.sdc
set source [open $::env(VIEW_SDC)]
set target [open $constraints w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
source [file join [file dirname [info script]] .. tfb_channel corner_spef.tcl]
read_corner_spef [file rootname $database].spef $corner $views

# VIEWS
write_timing_model -library_name tfb_core_$corner -cell_name tfb_core $views/tfb_core_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tfb_core.lef
}
