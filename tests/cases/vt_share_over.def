VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_first INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_second BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_third NAND2xp5_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_fill FILLER_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
