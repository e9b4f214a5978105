VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saramacca_lq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 300 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
TRACKS X 60 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
COMPONENTS 6 ;
    - flop_padded SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
    - inv_abutting INVx1_ASAP7_75t_R + PLACED ( 2430 540 ) FS ;
    - flop_clear SDFHx1_ASAP7_75t_R + PLACED ( 1080 810 ) N ;
    - fill_beside FILLERxp5_ASAP7_75t_R + PLACED ( 2430 810 ) N ;
    - inv_clear INVx1_ASAP7_75t_R + PLACED ( 2538 810 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 6000 540 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PORT + LAYER M4 ( 0 -12 ) ( 96 12 ) + PLACED ( 48 3000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -12 ) ( 96 12 ) + PLACED ( 48 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 64 + SHAPE STRIPE ( 8240 100 ) ( 8240 9000 )
      NEW M6 0 + SHAPE STRIPE ( 8240 2960 ) VIA67 ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK
      + ROUTED M3 ( 2000 3000 ) ( 6000 * )
      NEW M4 ( 7000 3000 ) ( 7120 * )
      NEW M4 ( 7120 3000 ) ( 7250 * ) ;
    - clock_leaf ( clock_buffer Y ) ( flop_padded CLK ) ( flop_clear CLK ) + USE CLOCK
      + ROUTED M6 ( 1500 656 ) ( 6500 * ) ;
    - data_in ( PIN data_in ) ( inv_abutting A ) + USE SIGNAL
      + ROUTED M6 ( 48 272 ) ( 2500 * ) ;
    - data_out ( inv_abutting Y ) ( inv_clear A ) + USE SIGNAL
      + ROUTED M7 ( 4112 300 ) ( * 900 )
      NEW M6 ( 5000 720 ) ( 4368 * ) VIA67 ;
END NETS
END DESIGN
