VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gooding_mud ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
TRACKS X 27 DO 200 STEP 54 LAYER M3 ;
TRACKS Y 27 DO 30 STEP 36 LAYER M3 ;
TRACKS X 27 DO 200 STEP 54 LAYER M2 ;
TRACKS Y 135 DO 4 STEP 270 LAYER M2 ;
COMPONENTS 9 ;
    - u_bmu.u_builder.gen_table\[0\].gen_pair\[0\].u_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 540 0 ) FS ;
    - u_bmu.u_metric.u_view_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 6480 0 ) FS ;
    - u_bmu.u_builder.entry\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 540 540 ) FS ;
    - u_bmu.u_builder.entry\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 540 ) FS ;
    - u_bmu.u_builder.entry\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 810 ) N ;
    - u_bmu.u_metric.view\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 540 ) FS ;
    - u_acs.alpha\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 9180 810 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 10692 0 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 18 )
        + PLACED ( 9207 1062 ) S ;
END PINS
NETS 0 ;
END NETS
END DESIGN
