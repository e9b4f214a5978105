VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saramacca_lq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 80000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 2900 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ssbf0.u_macro fakeregfile_128x64 + FIXED ( 10000 46000 ) FN ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
