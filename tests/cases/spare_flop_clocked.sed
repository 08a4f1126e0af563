s/\.CLK(spare_m000_lo2)/.CLK(clk_core)/
