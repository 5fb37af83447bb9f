VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spl_lane ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 60000 40000 ) ;

ROW ROW_0 asap7sc7p5t 0 1080 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 38340 FS DO 1111 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- u_level6 fakeregfile_64x64 + PLACED ( 30000 2000 ) W ;
- u_level7 fakeram7_128x64 + PLACED ( 0 15000 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 17280 16200 ) N ;
END COMPONENTS

PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 40000 ) S ;
- rec_valid + NET rec_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 20000 ) W ;
- line_valid + NET line_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 0 20000 ) E ;
- skew_valid + NET skew_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 20000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 5 ;
- core_clk ( PIN core_clk ) + USE CLOCK ;
- rec_valid ( PIN rec_valid ) ;
- line_valid ( PIN line_valid ) ;
- skew_valid ( PIN skew_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS

END DESIGN
