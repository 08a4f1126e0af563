set out $::env(ECO_DIR)/patch
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file join [file dirname [info script]] connections.tcl]

# PATCHED NETLIST
# Arrivals from an ideal clock and without wires, which the cone comparison
# scales to compare with the start database.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_verilog $::env(ECO_SYNTH)
link_design tfb_channel
create_clock -name clk_core -period 8.333 [get_ports clk_core]
file mkdir $out
write_arrivals $out/patched_arrivals.txt
