VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138240 129600 ) ;
COMPONENTS 1 ;
    - g_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 2160 21600 ) FN ;
END COMPONENTS
END DESIGN
