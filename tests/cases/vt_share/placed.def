VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gooding_mud ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 13 ;
    - u_store fakeram_256x128 + FIXED ( 20000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_acs.alpha\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_acs.alpha\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - _100_ XOR2x2_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - _101_ NAND2x1_ASAP7_75t_SL + PLACED ( 1000 270 ) FS ;
    - _102_ AO21x1_ASAP7_75t_SL + PLACED ( 2000 270 ) FS ;
    - _103_ INVx1_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
    - _104_ NOR2x1_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - _105_ BUFx2_ASAP7_75t_L + PLACED ( 2000 540 ) N ;
    - _106_ TIELOx1_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
END COMPONENTS
END DESIGN
