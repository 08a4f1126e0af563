s/ ( spare_m000_sdff_0 CLK )//
s/^\(    - clk_core ( PIN clk_core )\)/\1 ( spare_m000_sdff_0 CLK )/
