VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saramacca_lq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_ssbf0.u_macro fakeregfile_128x64 + FIXED ( 10000 80000 ) N ;
    - u_ssbf1.u_macro fakeregfile_128x64 + FIXED ( 28360 80000 ) N ;
    - u_invf0.u_macro fakeregfile_64x64 + FIXED ( 40000 80000 ) FN ;
    - u_invf1.u_macro fakeregfile_64x64 + FIXED ( 58360 80000 ) N ;
    - u_addr0.u_macro fakeregfile_64x64 + FIXED ( 70000 80000 ) FN ;
    - u_addr1.u_macro fakeregfile_64x64 + FIXED ( 88360 80000 ) N ;
    - u_value0.u_macro fakeregfile_64x64 + FIXED ( 1000 40000 ) FN ;
    - u_value1.u_macro fakeregfile_64x64 + FIXED ( 19360 40000 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 10500 79000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
END COMPONENTS
PINS 5 ;
    - dc_rx_valid + NET dc_rx_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 5000 48 ) N ;
    - rob_commit_ready + NET rob_commit_ready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 6000 48 ) N ;
    - lp2_req_valid + NET lp2_req_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 9000 48 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M8 ( -12 0 ) ( 12 96 ) + PLACED ( 60000 119952 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -12 ) ( 96 12 ) + PLACED ( 48 30000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( flop0 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - dc_rx_valid ( PIN dc_rx_valid ) ;
    - rob_commit_ready ( PIN rob_commit_ready ) ;
    - lp2_req_valid ( PIN lp2_req_valid ) + ROUTED M8 ( 9000 48 ) ( 9000 5000 ) ;
END NETS
END DESIGN
