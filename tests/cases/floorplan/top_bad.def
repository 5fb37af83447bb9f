VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spl_top ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 210000 640000 ) ;

ROW ROW_0 asap7sc7p5t 0 1080 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 638000 N DO 3888 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- u_lane0 spl_lane + FIXED ( 40000 480000 ) N ;
- u_lane1 spl_lane + FIXED ( 40000 330000 ) FS ;
- u_lane2 spl_lane + FIXED ( 40000 170000 ) N ;
- u_lane3 spl_lane + FIXED ( 40000 20000 ) FS ;
- u_sampler0 fakeram_256x64 + PLACED ( 10000 500000 ) E ;
END COMPONENTS

PINS 2 ;
- rec_valid + NET rec_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( -12 0 ) ( 12 48 ) + PLACED ( 0 320000 ) E ;
- line_valid + NET line_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 210000 320000 ) W ;
END PINS

NETS 2 ;
- rec_valid ( PIN rec_valid ) ;
- line_valid ( PIN line_valid ) ;
END NETS

END DESIGN
