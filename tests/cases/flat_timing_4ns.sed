s/^create_clock -name clk_core -period 8.333 /create_clock -name clk_core -period 4.0 /
