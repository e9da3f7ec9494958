VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moraine_mrg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - _000001_ INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - _000002_ NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - _000003_ BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_host_if.state_q[0] SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
END DESIGN
