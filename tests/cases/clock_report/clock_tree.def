VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 9 ;
  - root BUFx4_ASAP7_75t_L + PLACED ( 4860 14040 ) N ;
  - gate ICGx2_ASAP7_75t_L + PLACED ( 8100 14040 ) N ;
  - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10800 4860 ) N ;
  - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 10800 24840 ) N ;
  - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 24300 4860 ) N ;
  - flop_d SDFHx1_ASAP7_75t_L + PLACED ( 24300 24840 ) N ;
  - flop_e SDFHx1_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
  - memory fakeram7_128x64 + PLACED ( 36000 4320 ) N ;
  - output_buffer BUFx2_ASAP7_75t_L + PLACED ( 27000 14040 ) N ;
END COMPONENTS
PINS 6 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 3000 29952 ) N ;
  - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 16200 48 ) S ;
  - enable + NET enable + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 48 14040 ) E ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 48 16200 ) E ;
  - data + NET data + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 48 10800 ) E ;
  - result + NET result + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 59952 14040 ) W ;
END PINS
NETS 9 ;
  - clk ( PIN clk ) ( root A ) ;
  - clk_root ( root Y ) ( gate CLK ) ( flop_a CLK ) ( flop_b CLK ) ( memory clk ) ;
  - clk_gated ( gate GCLK ) ( flop_c CLK ) ( flop_d CLK ) ;
  - hclk ( PIN hclk ) ( flop_e CLK ) ;
  - enable ( PIN enable ) ( gate ENA ) ;
  - scan_en ( PIN scan_en ) ( gate SE ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) ( flop_d SE ) ( flop_e SE ) ;
  - data ( PIN data ) ( flop_a D ) ( flop_a SI ) ( flop_b D ) ( flop_b SI ) ( flop_c D ) ( flop_c SI ) ( flop_d D ) ( flop_d SI ) ( flop_e D ) ( flop_e SI ) ;
  - stage ( flop_a QN ) ( output_buffer A ) ;
  - result ( output_buffer Y ) ( PIN result ) ;
END NETS
END DESIGN
