VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saramacca_lq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 172800 86400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 3180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 3180 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - block0 fakeregfile_128x64 + FIXED ( 600 600 ) N ;
    - block1 fakeregfile_128x64 + FIXED ( 9600 600 ) N ;
    - block2 fakeregfile_128x64 + FIXED ( 18600 600 ) N ;
    - block3 fakeregfile_128x64 + FIXED ( 27600 600 ) N ;
    - block4 fakeregfile_128x64 + FIXED ( 36600 600 ) N ;
    - block5 fakeregfile_128x64 + FIXED ( 45600 600 ) N ;
    - block6 fakeregfile_128x64 + FIXED ( 54600 600 ) N ;
    - block7 fakeregfile_128x64 + FIXED ( 63600 600 ) N ;
    - block8 fakeregfile_128x64 + FIXED ( 72600 600 ) N ;
    - block9 fakeregfile_128x64 + FIXED ( 81600 600 ) N ;
    - block10 fakeregfile_128x64 + FIXED ( 90600 600 ) N ;
    - block11 fakeregfile_128x64 + FIXED ( 99600 600 ) N ;
    - block12 fakeregfile_128x64 + FIXED ( 108600 600 ) N ;
    - block13 fakeregfile_128x64 + FIXED ( 117600 600 ) N ;
    - block14 fakeregfile_128x64 + FIXED ( 126600 600 ) N ;
    - block15 fakeregfile_128x64 + FIXED ( 135600 600 ) N ;
    - block16 fakeregfile_128x64 + FIXED ( 144600 600 ) N ;
    - block17 fakeregfile_128x64 + FIXED ( 153600 600 ) N ;
    - block18 fakeregfile_128x64 + FIXED ( 600 34600 ) N ;
    - block19 fakeregfile_128x64 + FIXED ( 9600 34600 ) N ;
    - block20 fakeregfile_128x64 + FIXED ( 18600 34600 ) N ;
    - block21 fakeregfile_128x64 + FIXED ( 27600 34600 ) N ;
    - block22 fakeregfile_128x64 + FIXED ( 36600 34600 ) N ;
    - block23 fakeregfile_128x64 + FIXED ( 45600 34600 ) N ;
    - block24 fakeregfile_128x64 + FIXED ( 54600 34600 ) N ;
    - block25 fakeregfile_128x64 + FIXED ( 63600 34600 ) N ;
    - block26 fakeregfile_128x64 + FIXED ( 72600 34600 ) N ;
    - block27 fakeregfile_128x64 + FIXED ( 81600 34600 ) N ;
    - block28 fakeregfile_128x64 + FIXED ( 90600 34600 ) N ;
    - block29 fakeregfile_128x64 + FIXED ( 99600 34600 ) N ;
    - block30 fakeregfile_128x64 + FIXED ( 108600 34600 ) N ;
    - block31 fakeregfile_128x64 + FIXED ( 117600 34600 ) N ;
    - block32 fakeregfile_128x64 + FIXED ( 126600 34600 ) N ;
    - block33 fakeregfile_128x64 + FIXED ( 135600 34600 ) N ;
    - block34 fakeregfile_128x64 + FIXED ( 144600 34600 ) N ;
    - block35 fakeregfile_128x64 + FIXED ( 153600 34600 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
