VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 12600 ) ;
ROW ROW_0 CoreSite 2400 2520 N DO 35 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 6300 FS DO 35 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 2400 2520 ) N ;
    - drive_a sg13g2_buf_8 + PLACED ( 2400 6300 ) FS ;
    - drive_b sg13g2_buf_8 + PLACED ( 8640 6300 ) FS ;
    - filler sg13g2_fill_8 + PLACED ( 14880 6300 ) FS ;
END COMPONENTS
END DESIGN
