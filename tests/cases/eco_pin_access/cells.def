VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_pin_access ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 3000 ) ;
COMPONENTS 4 ;
    - good_n BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - good_fs BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - off_pin BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - near_obs BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
NETS 8 ;
    - a_n ( good_n A ) + ROUTED M1 ( 1125 1269 ) VIA12 ;
    - y_n ( good_n Y ) + ROUTED M1 ( 1323 1125 ) VIA12 ;
    - a_fs ( good_fs A ) + ROUTED M1 ( 2205 1161 ) VIA12 ;
    - y_fs ( good_fs Y ) + ROUTED M1 ( 2403 1305 ) VIA12 ;
    - a_off ( off_pin A ) + ROUTED M1 ( 3285 1269 ) VIA12 ;
    - y_off ( off_pin Y ) + ROUTED M1 ( 3425 1314 ) VIA12 ;
    - a_obs ( near_obs A ) + ROUTED M1 ( 4365 1269 ) VIA12 ;
    - y_obs ( near_obs Y ) + ROUTED M1 ( 4480 1314 ) VIA12 ;
END NETS
END DESIGN
