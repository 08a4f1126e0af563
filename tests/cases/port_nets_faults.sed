s/ ( spare_m000_nand2_0 A )//
s/^\(    - chan_ready ( PIN chan_ready )\)/\1 ( spare_m000_nand2_0 A )/
s/ ( spare_m000_nor2_0 A )//
s/^\(    - cfg_valid ( PIN cfg_valid )\)/\1 ( spare_m000_nor2_0 A )/
