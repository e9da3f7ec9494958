VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moraine_mrg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_merge_window.u_win_meta.u_macro fakeram7_256x32 + FIXED ( 150000 100000 ) FS ;
    - u_host_if.state_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 20000 100000 ) N ;
    - u_host_if.state_q[1] SDFHx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - rxa_lane[0] + NET rxa_lane[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 )
      + PLACED ( 199880 100012 ) N ;
    - host_in_valid + NET host_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M9 ( -12 -120 ) ( 12 120 )
      + PLACED ( 60012 199880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 )
      + PLACED ( 30012 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 )
      + PLACED ( 32412 120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 )
      + PLACED ( 34812 120 ) N ;
END PINS
NETS 5 ;
    - rxa_lane[0] ( PIN rxa_lane[0] ) ;
    - host_in_valid ( PIN host_in_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_host_if.state_q[0] SI ) ;
    - chain_0 ( u_host_if.state_q[0] QN ) ( PIN scan_out[0] ) ;
    - scan_en ( PIN scan_en ) ( u_host_if.state_q[0] SE ) ;
END NETS
END DESIGN
