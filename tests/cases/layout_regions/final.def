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
COMPONENTS 12 ;
    - u_bmu.u_builder.gen_table\[0\].gen_pair\[0\].u_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 540 0 ) FS ;
    - u_bmu.u_metric.u_view_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 6480 0 ) FS ;
    - clkbuf_1_u_bmu.u_builder.pair_clock BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1620 270 ) N ;
    - clkload0 INVx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2700 270 ) N ;
    - u_bmu.u_builder.entry\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 540 540 ) FS ;
    - u_bmu.u_builder.entry\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 540 ) FS ;
    - u_bmu.u_builder.entry\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 810 ) N ;
    - u_bmu.u_metric.view\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 540 ) FS ;
    - u_acs.alpha\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 9180 810 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 10692 0 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4320 0 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 18 )
        + PLACED ( 9207 1062 ) S ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_bmu.u_builder.gen_table\[0\].gen_pair\[0\].u_gate.u_cell CLK ) ( u_bmu.u_metric.u_view_gate.u_cell CLK )
      ( u_acs.alpha\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 0 135 ) ( 10000 135 )
      NEW M3 ( 9207 135 ) ( * 945 ) ;
    - u_bmu.u_builder.pair_clock ( u_bmu.u_builder.gen_table\[0\].gen_pair\[0\].u_gate.u_cell GCLK ) ( clkbuf_1_u_bmu.u_builder.pair_clock A )
      ( u_bmu.u_builder.entry\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 1000 405 ) ( 2000 405 )
      NEW M3 ( 1000 405 ) ( * 675 ) ;
    - clknet_1_u_bmu.u_builder.pair_clock ( clkbuf_1_u_bmu.u_builder.pair_clock Y ) ( u_bmu.u_builder.entry\[1\]$_DFF_P_ CLK )
      ( u_bmu.u_builder.entry\[2\]$_DFF_P_ CLK ) ( clkload0 A ) + USE CLOCK
      + ROUTED M2 ( 2000 675 ) ( 4000 675 )
      NEW M3 ( 4000 675 ) ( * 945 ) VIA23
      NEW M2 ( 2000 675 ) RECT ( -10 -9 0 9 ) ;
    - u_bmu.u_metric.view_clock ( u_bmu.u_metric.u_view_gate.u_cell GCLK ) ( u_bmu.u_metric.view\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 7000 675 ) ( 8000 675 ) ;
    - entry_data ( u_bmu.u_builder.entry\[0\]$_DFF_P_ QN ) ( u_bmu.u_builder.entry\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 1500 945 ) ( 2500 945 )
      NEW M3 ( 2500 945 ) ( * 675 )
      NEW M2 ( 2500 675 ) VIA23 ;
    - view_data ( u_bmu.u_metric.view\[0\]$_DFF_P_ QN ) ( u_acs.alpha\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 7500 405 ) ( 9500 405 ) VIRTUAL ( 9600 405 ) ( 9900 * )
      NEW M3 ( 9500 405 ) ( * 945 ) ;
END NETS
END DESIGN
