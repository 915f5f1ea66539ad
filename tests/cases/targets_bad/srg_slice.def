VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srg_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
- hold2 BUFx4_ASAP7_75t_R + PLACED ( 270 0 ) FS ;
- _000001_ SDFHx1_ASAP7_75t_R + PLACED ( 648 0 ) FS ;
- _000002_ AO22x1_ASAP7_75t_SL + PLACED ( 1998 0 ) FS ;
- _000003_ INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
- _000004_ INVx1_ASAP7_75t_SL + PLACED ( 162 270 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 324 270 ) N ;
- FILLER_1_8 FILLER_ASAP7_75t_R + PLACED ( 432 270 ) N ;
END COMPONENTS
END DESIGN
