set_input_delay 4.0 -clock clk_core [get_ports rst_core_n]
