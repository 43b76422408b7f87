VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;

ROW ROW_0 asap7sc7p5t 180000 0 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 180000 270 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 180000 540 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 180000 810 FS DO 500 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
    - u_slice0 dvu_slice + FIXED ( 20000 0 ) N ;
    - u_slice1 dvu_slice + FIXED ( 20000 130000 ) FS ;
    - u_slice2 dvu_slice + FIXED ( 240000 0 ) FN ;
    - u_slice3 dvu_slice + FIXED ( 240000 121000 ) S ;
    - spine_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 180000 0 ) N ;
    - spine_buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 180000 270 ) FS ;
END COMPONENTS

END DESIGN
