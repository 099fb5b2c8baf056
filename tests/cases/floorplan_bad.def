VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 62000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 60650 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - gen_db\[0\].u_bank.u_macro fakeram7_256x32 + FIXED ( 1080 1080 ) S ;
    - gen_tw\[0\].u_bank.u_macro fakeram7_256x32 + FIXED ( 40000 10000 ) N ;
    - u_cmdq.head_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - u_cmdq._100_ NAND2x1_ASAP7_75t_L + PLACED ( 41000 12000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 119990 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 60000 61990 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 60000 10 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
