VERSION 5.8 ;
DESIGN vt_mix_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_a NAND2x1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b NAND2x1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_d BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_e DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
