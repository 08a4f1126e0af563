lassign $argv level out channel_view
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 4

# LIBRARIES
# The first Liberty sets the units. Macros come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
if {$level eq "tfb_core"} {
  read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  if {$channel_view ne "" && [file exists $channel_view]} {
    read_liberty $channel_view
  }
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan flops are swapped in by the layout flow, and delay cells are left to
# hold repair. Clock gates stay only where the RTL instantiates them.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# DESIGN
set rtl [glob rtl/common/*.sv]
if {$level eq "tfb_channel"} {
  lappend rtl {*}[glob rtl/channel/*.sv]
  read_rtl -top tfb_channel {*}[lsort $rtl]
} else {
  lappend rtl {*}[glob rtl/top/*.sv] {*}[glob rtl/channel/*.sv]
  read_rtl -top tfb_core -blackbox tfb_channel {*}[lsort $rtl]
}

# REGISTERS
# Every register of the RTL keeps its cell and name, so that the sign-off
# comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# BUILD
file mkdir $out
synthesize -stages $out/stages
write_netlist $out/$level.v
write_reference -findings $out/reference.findings $out/reference.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
