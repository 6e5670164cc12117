VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wse_stripe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 12 ;
    - in_buf_0 sg13g2_buf_1 + PLACED ( 1920 3780 ) N ;
    - u_jump.entry\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 3780 ) N ;
    - chain_inv_0 sg13g2_inv_1 + PLACED ( 30240 3780 ) N ;
    - u_jump.entry\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 40320 7560 ) FS ;
    - hold_0 sg13g2_dlygate4sd3_1 + PLACED ( 60480 7560 ) FS ;
    - scan_lockup_0 sg13g2_dllrq_1
      + SOURCE DIST + PLACED ( 80640 7560 ) FS ;
    - out_buf_0 sg13g2_buf_2 + PLACED ( 100800 3780 ) N ;
    - in_inv_1 sg13g2_inv_2 + PLACED ( 1920 11340 ) N ;
    - u_io.data\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
    - u_io.data\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 50400 15120 ) FS ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 70560 15120 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 90720 15120 ) FS ;
END COMPONENTS
END DESIGN
