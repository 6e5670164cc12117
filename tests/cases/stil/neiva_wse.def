VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN neiva_wse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 300000 ) ;
COMPONENTS 8 ;
    - u_stripe0 wse_stripe + FIXED ( 4800 150000 ) N ;
    - u_stripe1 wse_stripe + FIXED ( 250000 150000 ) N ;
    - u_loader.data_in\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 3780 ) N ;
    - spare_1_22 sg13g2_mux2_1 + PLACED ( 120480 3780 ) N ;
    - spare_1_20 sg13g2_nor2_1 + PLACED ( 130560 3780 ) N ;
    - spare_1_25 sg13g2_dfrbpq_1 + PLACED ( 140640 7560 ) FS ;
    - u_csr.scratch\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 160800 11340 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 180960 11340 ) N ;
END COMPONENTS
END DESIGN
