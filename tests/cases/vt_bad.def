VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_lane._1_ NAND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_lane._2_ XOR2x2_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - u_lane._3_ INVx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_lane._4_ BUFx2_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 972 270 ) FS ;
END COMPONENTS
END DESIGN
