VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_first DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_second DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_third AO21x1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - hold12 BUFx2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - hold13 BUFx2_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
