VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 62000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 60650 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_cordic._1_ NAND2x1_ASAP7_75t_L + PLACED ( 30000 30000 ) N ;
    - u_cordic._2_ NAND2x1_ASAP7_75t_L + PLACED ( 31000 30000 ) N ;
    - u_cordic._3_ XOR2x1_ASAP7_75t_L + PLACED ( 32000 30000 ) N ;
    - spare_0_0_1_NAND2x1 NAND2x1_ASAP7_75t_L + FIRM ( 10000 30000 ) N ;
END COMPONENTS
END DESIGN
