s/ ( spare_m003_nand2_0 A )//
/^NETS [0-9]* ;$/a\
    - spare_eco_net ( spare_m004_inv_0 Y ) ( spare_m003_nand2_0 A ) + USE SIGNAL ;
