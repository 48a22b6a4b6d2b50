VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gooding_mud ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 27 ;
    - u_acs.alpha\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_bmu.metric_branch\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_intake.hold_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_llr.beat\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - _200_ BUFx2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - acs_sink_0 AND5x1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - acs_sink_1 AND5x1_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
    - acs_sink_2 AND5x1_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - acs_sink_3 AND5x1_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - acs_sink_4 AND5x1_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - bmu_sink_0 AND5x1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - bmu_sink_1 AND5x1_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - bmu_sink_2 AND5x1_ASAP7_75t_L + PLACED ( 2000 540 ) N ;
    - bmu_sink_3 AND5x1_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
    - bmu_sink_4 AND5x1_ASAP7_75t_L + PLACED ( 4000 540 ) N ;
    - intake_sink_0 AND5x1_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - intake_sink_1 AND5x1_ASAP7_75t_L + PLACED ( 1000 810 ) N ;
    - intake_sink_2 AND5x1_ASAP7_75t_L + PLACED ( 2000 810 ) N ;
    - intake_sink_3 AND5x1_ASAP7_75t_L + PLACED ( 3000 810 ) N ;
    - intake_sink_4 AND5x1_ASAP7_75t_L + PLACED ( 4000 810 ) N ;
    - intake_sink_5 AND5x1_ASAP7_75t_L + PLACED ( 5000 810 ) N ;
    - llr_sink_0 AND5x1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - llr_sink_1 AND5x1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - llr_sink_2 AND5x1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - llr_sink_3 AND5x1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - llr_sink_4 AND5x1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - llr_sink_5 AND5x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
NETS 5 ;
    - acs_fanout ( u_acs.alpha\[0\]$_DFF_P_ QN ) ( acs_sink_0 A ) ( acs_sink_0 B ) ( acs_sink_0 C ) ( acs_sink_0 D ) ( acs_sink_0 E ) ( acs_sink_1 A ) ( acs_sink_1 B ) ( acs_sink_1 C ) ( acs_sink_1 D ) ( acs_sink_1 E ) ( acs_sink_2 A ) ( acs_sink_2 B ) ( acs_sink_2 C ) ( acs_sink_2 D ) ( acs_sink_2 E ) ( acs_sink_3 A ) ( acs_sink_3 B ) ( acs_sink_3 C ) ( acs_sink_3 D ) ( acs_sink_3 E ) ( acs_sink_4 A ) ( acs_sink_4 B ) ( acs_sink_4 C ) ( acs_sink_4 D ) ( acs_sink_4 E ) + USE SIGNAL ;
    - bmu_fanout ( u_bmu.metric_branch\[0\]$_DFF_P_ QN ) ( bmu_sink_0 A ) ( bmu_sink_0 B ) ( bmu_sink_0 C ) ( bmu_sink_0 D ) ( bmu_sink_0 E ) ( bmu_sink_1 A ) ( bmu_sink_1 B ) ( bmu_sink_1 C ) ( bmu_sink_1 D ) ( bmu_sink_1 E ) ( bmu_sink_2 A ) ( bmu_sink_2 B ) ( bmu_sink_2 C ) ( bmu_sink_2 D ) ( bmu_sink_2 E ) ( bmu_sink_3 A ) ( bmu_sink_3 B ) ( bmu_sink_3 C ) ( bmu_sink_3 D ) ( bmu_sink_3 E ) ( bmu_sink_4 A ) ( bmu_sink_4 B ) ( bmu_sink_4 C ) ( bmu_sink_4 D ) + USE SIGNAL ;
    - intake_fanout ( u_intake.hold_data\[0\]$_DFF_P_ QN ) ( intake_sink_0 A ) ( intake_sink_0 B ) ( intake_sink_0 C ) ( intake_sink_0 D ) ( intake_sink_0 E ) ( intake_sink_1 A ) ( intake_sink_1 B ) ( intake_sink_1 C ) ( intake_sink_1 D ) ( intake_sink_1 E ) ( intake_sink_2 A ) ( intake_sink_2 B ) ( intake_sink_2 C ) ( intake_sink_2 D ) ( intake_sink_2 E ) ( intake_sink_3 A ) ( intake_sink_3 B ) ( intake_sink_3 C ) ( intake_sink_3 D ) ( intake_sink_3 E ) ( intake_sink_4 A ) ( intake_sink_4 B ) ( intake_sink_4 C ) ( intake_sink_4 D ) ( intake_sink_4 E ) ( intake_sink_5 A ) + USE SIGNAL ;
    - llr_fanout ( _200_ Y ) ( llr_sink_0 A ) ( llr_sink_0 B ) ( llr_sink_0 C ) ( llr_sink_0 D ) ( llr_sink_0 E ) ( llr_sink_1 A ) ( llr_sink_1 B ) ( llr_sink_1 C ) ( llr_sink_1 D ) ( llr_sink_1 E ) ( llr_sink_2 A ) ( llr_sink_2 B ) ( llr_sink_2 C ) ( llr_sink_2 D ) ( llr_sink_2 E ) ( llr_sink_3 A ) ( llr_sink_3 B ) ( llr_sink_3 C ) ( llr_sink_3 D ) ( llr_sink_3 E ) ( llr_sink_4 A ) ( llr_sink_4 B ) ( llr_sink_4 C ) ( llr_sink_4 D ) ( llr_sink_4 E ) ( llr_sink_5 A ) ( llr_sink_5 B ) ( llr_sink_5 C ) ( llr_sink_5 D ) ( llr_sink_5 E ) + USE SIGNAL ;
    - llr_buffer ( u_llr.beat\[0\]$_DFF_P_ QN ) ( _200_ A ) + USE SIGNAL ;
END NETS
END DESIGN
