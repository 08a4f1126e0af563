# The top's routed layout, read with release 2.1's partition abstract, so
# that its wires must still meet the partition's pins, and written again.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $::env(CHANNEL_LEF)
read_def $::env(START_DEF)
write_def $::env(FINAL_DEF)
