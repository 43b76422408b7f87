VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 110000 ) ;

ROW ROW_0 asap7sc7p5t 864 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 1350 FS DO 2000 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
    - engine_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 864 1080 ) N ;
    - engine_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
END COMPONENTS

END DESIGN
