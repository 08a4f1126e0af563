# MODES
# The flow repairs both modes in one pass. It takes the functional
# constraints with scan_en and test_mode left free, so that hold repair also
# reaches the shift paths into the scan inputs.
source [file join [file dirname [file normalize [info script]]] tfb_channel.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# RAW RESET
# With test_mode free the raw reset also reaches every register through the
# synchronizer bypass. Those paths get the shift bound, and the synchronizer
# keeps the functional one.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_reset_sync.stage*]
