VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gooding_mud ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 17 ;
    - u_acs.alpha\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 9720 ) N ;
    - u_bmu.metric_branch\[0\]$_SDFF_PP1_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 4860 ) N ;
    - u_llr.u_stage1_gate.u_cell ICGx2_ASAP7_75t_L + PLACED ( 2160 15120 ) N ;
    - u_acs.sum\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 8640 ) N ;
    - u_acs.sum\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12150 8640 ) N ;
    - u_acs.sum\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 16200 8640 ) N ;
    - u_acs.sum\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20250 10800 ) N ;
    - u_acs.sum\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 24300 10800 ) N ;
    - u_acs.sum\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28080 10800 ) N ;
    - u_acs.candidate\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 3780 ) N ;
    - u_acs.candidate\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14040 3780 ) N ;
    - u_acs.candidate\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20250 5940 ) N ;
    - u_acs.candidate\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 26190 5940 ) N ;
    - u_llr.llr_row_pair_stage1\[0\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 14040 ) N ;
    - u_llr.llr_row_pair_stage1\[0\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14040 14040 ) N ;
    - u_llr.llr_row_pair_stage1\[0\]\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20250 16200 ) N ;
    - u_llr.llr_row_pair_stage1\[0\]\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 26190 16200 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 1080 19952 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 48 12150 ) E ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 48 7290 ) E ;
    - metric_data + NET metric_data + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 48 4860 ) E ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_acs.alpha\[0\]$_DFF_P_ CLK ) ( u_bmu.metric_branch\[0\]$_SDFF_PP1_ CLK ) ( u_llr.u_stage1_gate.u_cell CLK )
      ( u_acs.sum\[0\]$_DFF_P_ CLK ) ( u_acs.sum\[1\]$_DFF_P_ CLK ) ( u_acs.sum\[2\]$_DFF_P_ CLK ) ( u_acs.sum\[3\]$_DFF_P_ CLK )
      ( u_acs.sum\[4\]$_DFF_P_ CLK ) ( u_acs.sum\[5\]$_DFF_P_ CLK ) ( u_acs.candidate\[0\]$_DFF_P_ CLK ) ( u_acs.candidate\[1\]$_DFF_P_ CLK )
      ( u_acs.candidate\[2\]$_DFF_P_ CLK ) ( u_acs.candidate\[3\]$_DFF_P_ CLK ) ;
    - scan_en ( PIN scan_en ) ( u_acs.alpha\[0\]$_DFF_P_ SE ) ( u_bmu.metric_branch\[0\]$_SDFF_PP1_ SE ) ( u_llr.u_stage1_gate.u_cell SE )
      ( u_acs.sum\[0\]$_DFF_P_ SE ) ( u_acs.sum\[1\]$_DFF_P_ SE ) ( u_acs.sum\[2\]$_DFF_P_ SE ) ( u_acs.sum\[3\]$_DFF_P_ SE )
      ( u_acs.sum\[4\]$_DFF_P_ SE ) ( u_acs.sum\[5\]$_DFF_P_ SE ) ( u_acs.candidate\[0\]$_DFF_P_ SE ) ( u_acs.candidate\[1\]$_DFF_P_ SE )
      ( u_acs.candidate\[2\]$_DFF_P_ SE ) ( u_acs.candidate\[3\]$_DFF_P_ SE ) ( u_llr.llr_row_pair_stage1\[0\]\[0\]$_DFF_P_ SE )
      ( u_llr.llr_row_pair_stage1\[0\]\[1\]$_DFF_P_ SE ) ( u_llr.llr_row_pair_stage1\[0\]\[2\]$_DFF_P_ SE ) ( u_llr.llr_row_pair_stage1\[0\]\[3\]$_DFF_P_ SE ) ;
    - data ( PIN data ) ( u_acs.alpha\[0\]$_DFF_P_ D ) ( u_acs.alpha\[0\]$_DFF_P_ SI )
      ( u_llr.u_stage1_gate.u_cell ENA )
      ( u_llr.llr_row_pair_stage1\[0\]\[0\]$_DFF_P_ D ) ( u_llr.llr_row_pair_stage1\[0\]\[1\]$_DFF_P_ D )
      ( u_llr.llr_row_pair_stage1\[0\]\[2\]$_DFF_P_ D ) ( u_llr.llr_row_pair_stage1\[0\]\[3\]$_DFF_P_ D ) ;
    - alpha ( u_acs.alpha\[0\]$_DFF_P_ QN ) ( u_acs.sum\[0\]$_DFF_P_ D ) ( u_acs.sum\[1\]$_DFF_P_ D ) ( u_acs.sum\[2\]$_DFF_P_ D )
      ( u_acs.sum\[3\]$_DFF_P_ D ) ( u_acs.sum\[4\]$_DFF_P_ D ) ( u_acs.sum\[5\]$_DFF_P_ D ) ;
    - metric ( u_bmu.metric_branch\[0\]$_SDFF_PP1_ QN ) ( u_acs.candidate\[0\]$_DFF_P_ D ) ( u_acs.candidate\[1\]$_DFF_P_ D )
      ( u_acs.candidate\[2\]$_DFF_P_ D ) ( u_acs.candidate\[3\]$_DFF_P_ D ) ;
    - stage1_clock ( u_llr.u_stage1_gate.u_cell GCLK ) ( u_llr.llr_row_pair_stage1\[0\]\[0\]$_DFF_P_ CLK )
      ( u_llr.llr_row_pair_stage1\[0\]\[1\]$_DFF_P_ CLK ) ( u_llr.llr_row_pair_stage1\[0\]\[2\]$_DFF_P_ CLK )
      ( u_llr.llr_row_pair_stage1\[0\]\[3\]$_DFF_P_ CLK ) ;
    - metric_data ( PIN metric_data ) ( u_bmu.metric_branch\[0\]$_SDFF_PP1_ D ) ( u_bmu.metric_branch\[0\]$_SDFF_PP1_ SI ) ;
END NETS
END DESIGN
