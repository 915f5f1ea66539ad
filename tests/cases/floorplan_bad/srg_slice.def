VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srg_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 180090 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 FS DO 1062 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 N DO 1062 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1350 1890 FS DO 1062 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1350 2160 N DO 1062 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_bitmap_west fakeram_256x64 + PLACED ( 1350 1350 ) N ;
- u_bitmap_east fakeram_256x64 + PLACED ( 41958 1350 ) FN ;
- scan_first SDFHx1_ASAP7_75t_R + PLACED ( 25002 1350 ) FS ;
- scan_second SDFHx1_ASAP7_75t_R + PLACED ( 27000 1350 ) FS ;
- stray DFFHQNx1_ASAP7_75t_R + PLACED ( 18522 1620 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30012 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 25020 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 26028 0 ) N ;
- rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 32028 0 ) N ;
- rec_last + NET rec_last + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 32028 180090 ) S ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( scan_first CLK ) ( scan_second CLK ) ( stray CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_first SI ) ;
- first_out ( scan_first QN ) ( scan_second SI ) ( stray D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_second QN ) ;
- rec_valid ( PIN rec_valid ) ( stray QN ) ;
- rec_last ( PIN rec_last ) ;
END NETS
END DESIGN
