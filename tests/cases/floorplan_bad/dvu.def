VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300024 300024 ) ;
ROW ROW_0 asap7sc7p5t 110052 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 110052 270 FS DO 1000 BY 1 STEP 54 0 ;
TRACKS X 12 DO 6250 STEP 48 LAYER M4 ;
TRACKS Y 12 DO 6250 STEP 48 LAYER M4 ;
COMPONENTS 8 ;
    - u_slice0 dvu_slice + FIXED ( 0 0 ) N ;
    - u_slice1 dvu_slice + FIXED ( 0 120096 ) N ;
    - u_slice2 dvu_slice + FIXED ( 200016 0 ) FN ;
    - u_slice3 dvu_slice + FIXED ( 200016 120096 ) S ;
    - u_tenant_table fakeram_256x64 + FIXED ( 120000 240000 ) W ;
    - u_group_table fakeram7_256x32 + FIXED ( 170000 240000 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 140022 0 ) N ;
    - s0 SDFHx1_ASAP7_75t_R + PLACED ( 140022 270 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M7 ( -32 0 ) ( 32 500 ) + FIXED ( 150016 0 ) N ;
    - grant_valid + NET grant_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 500 12 ) + FIXED ( 0 110004 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 500 ) + FIXED ( 140013 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 500 ) + FIXED ( 141021 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 500 ) + FIXED ( 142029 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( u_slice0 VDD ) ( u_slice1 VDD ) ( u_slice2 VDD ) ( u_slice3 VDD ) ( s0 VDD ) + USE POWER ;
    - VSS ( u_slice0 VSS ) ( u_slice1 VSS ) ( u_slice2 VSS ) ( u_slice3 VSS ) ( s0 VSS ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) ( r0 CLK ) ( s0 CLK ) + USE CLOCK ;
    - grant_valid ( PIN grant_valid ) ( r0 QN )
      + ROUTED M8 ( 0 110004 ) ( 140000 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( s0 QN ) ;
    - scan_en ( PIN scan_en ) ( s0 SE ) ;
    - clk_root ;
END NETS
END DESIGN
