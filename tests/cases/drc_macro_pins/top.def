VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 584280 292140 ) ;
COMPONENTS 2 ;
    - u_engine_3 ldpc_engine + FIXED ( 148608 162540 ) FS ;
    - u_engine_3_243 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 211410 161190 ) FS ;
END COMPONENTS
END DESIGN
