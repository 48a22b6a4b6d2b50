VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gooding_mud ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 core 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 core 0 270 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 core 0 40000 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_3 core 0 59730 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_store ram + FIXED ( 20000 30000 ) W ;
- u_buffer ram + FIXED ( 0 39000 ) N ;
- chain0_a SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
- chain0_b SDFHx1_ASAP7_75t_L + PLACED ( 8000 5000 ) N ;
- stray DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 9000 ) N ;
- scan_out_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 10000 59000 ) N ;
END COMPONENTS
PINS 6 ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -100 ) ( 12 100 )
    + PLACED ( 30000 59900 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -100 ) ( 12 100 )
    + PLACED ( 32000 59900 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -100 ) ( 12 100 )
    + PLACED ( 34000 59900 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -100 ) ( 12 100 )
    + PLACED ( 36000 59900 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M9 ( -12 -100 ) ( 12 100 )
    + PLACED ( 38000 59900 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M6 ( -800 -800 ) ( 800 800 )
    + FIXED ( 10000 10000 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( chain0_a CLK ) ( chain0_b CLK ) ( stray CLK ) ;
- scan_en ( PIN scan_en ) ( chain0_a SE ) ( chain0_b SE ) ( scan_out_gate_0 B ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) ;
- link0 ( chain0_a QN ) ( chain0_b SI ) ;
- last0 ( chain0_b QN ) ( scan_out_gate_0 A ) ;
END NETS
END DESIGN
