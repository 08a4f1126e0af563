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

# SRAM INPUT HOLD
# The SRAMs' hold time grows as their data slew sharpens, and routed hold
# slack at the data inputs came out up to 0.07 ns under the estimate that
# the repair after the tree works with (0.031 ns at the fast corner with the
# clock's 0.05 ns alone). The repair keeps another 0.05 ns at the SRAM
# clock pins, which gave 0.087 ns routed. Sign-off times the SRAMs with the
# clock's own uncertainty.
set_clock_uncertainty -hold 0.1 [get_pins -hierarchical *u_macro/A_CLK]
