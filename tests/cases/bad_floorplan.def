VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunedin_vxp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100440 ) ( 100440 100440 ) ( 100440 50220 ) ( 200880 50220 ) ( 200880 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3680 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98820 N DO 1820 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_reorder.u_ram.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) N ;
    - stray_cell INVx1_ASAP7_75t_L + PLACED ( 60000 10800 ) N ;
    - lone_flop SDFHx1_ASAP7_75t_L + PLACED ( 80000 10800 ) N ;
END COMPONENTS
PINS 3 ;
    - fab_valid + NET fab_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 50000 100290 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -150 ) ( 12 150 ) + FIXED ( 60000 100290 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 70000 100290 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 55000 5000 ) ( 65000 15000 ) ;
END BLOCKAGES
NETS 3 ;
    - fab_valid ( PIN fab_valid ) ( stray_cell A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( lone_flop D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( lone_flop QN ) ;
END NETS
END DESIGN
