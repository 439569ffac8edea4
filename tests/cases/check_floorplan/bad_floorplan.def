VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 57510 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_edge_mem.g_post\[0\].u_ram.u_macro fakeram7_64x256 + FIXED ( 20000 10000 ) FS ;
    - u_edge_mem.g_post\[1\].u_ram.u_macro fakeram7_64x256 + FIXED ( 60000 10000 ) N ;
    - u_meet_arb.hold_reg SDFHx1_ASAP7_75t_L + PLACED ( 5000 2160 ) FS ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 6000 2430 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 60000 80000 ) S ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 120000 40000 ) W ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 60048 80000 ) S ;
END PINS
END DESIGN
