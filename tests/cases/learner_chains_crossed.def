VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vtep_learner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 548752 277920 ) ;
COMPONENTS 16 ;
    - u_bank0 vtep_bank + FIXED ( 10000 12000 ) N ;
    - u_bank1 vtep_bank + FIXED ( 144688 12000 ) N ;
    - u_bank2 vtep_bank + FIXED ( 281376 12000 ) N ;
    - u_bank3 vtep_bank + FIXED ( 416064 12000 ) N ;
    - u_bank4 vtep_bank + FIXED ( 10000 144960 ) FS ;
    - u_bank5 vtep_bank + FIXED ( 144688 144960 ) FS ;
    - u_bank6 vtep_bank + FIXED ( 281376 144960 ) FS ;
    - u_bank7 vtep_bank + FIXED ( 416064 144960 ) FS ;
    - u_chain_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 135270 ) N ;
    - u_chain_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 80000 135270 ) N ;
    - u_chain_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 140000 135270 ) N ;
    - u_chain_flop3 SDFHx1_ASAP7_75t_L + PLACED ( 200000 135270 ) N ;
    - u_chain_flop4 SDFHx1_ASAP7_75t_L + PLACED ( 260000 135270 ) N ;
    - u_chain_flop5 SDFHx1_ASAP7_75t_L + PLACED ( 320000 135270 ) N ;
    - u_chain_flop6 SDFHx1_ASAP7_75t_L + PLACED ( 380000 135270 ) N ;
    - u_chain_flop7 SDFHx1_ASAP7_75t_L + PLACED ( 440000 135270 ) N ;
END COMPONENTS
PINS 17 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 25 ;
    - scan_en ( PIN scan_en ) ( u_chain_flop0 SE ) ( u_chain_flop1 SE ) ( u_chain_flop2 SE ) ( u_chain_flop3 SE ) ( u_chain_flop4 SE ) ( u_chain_flop5 SE ) ( u_chain_flop6 SE ) ( u_chain_flop7 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain_flop0 SI ) ;
    - chain_link0 ( u_chain_flop0 QN ) ( u_bank0 scan_in ) ;
    - scan_out[0] ( u_bank0 scan_out ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain_flop1 SI ) ;
    - chain_link1 ( u_chain_flop1 QN ) ( u_bank1 scan_in ) ;
    - scan_out[1] ( u_bank1 scan_out ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain_flop2 SI ) ;
    - chain_link2 ( u_chain_flop2 QN ) ( u_bank2 scan_in ) ;
    - scan_out[2] ( u_bank2 scan_out ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain_flop3 SI ) ;
    - chain_link3 ( u_chain_flop3 QN ) ( u_bank3 scan_in ) ;
    - scan_out[3] ( u_bank3 scan_out ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain_flop4 SI ) ;
    - chain_link4 ( u_chain_flop4 QN ) ( u_bank4 scan_in ) ;
    - scan_out[4] ( u_bank4 scan_out ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain_flop5 SI ) ;
    - chain_link5 ( u_chain_flop5 QN ) ( u_bank6 scan_in ) ;
    - scan_out[5] ( u_bank5 scan_out ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain_flop6 SI ) ;
    - chain_link6 ( u_chain_flop6 QN ) ( u_bank5 scan_in ) ;
    - scan_out[6] ( u_bank6 scan_out ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain_flop7 SI ) ;
    - chain_link7 ( u_chain_flop7 QN ) ( u_bank7 scan_in ) ;
    - scan_out[7] ( u_bank7 scan_out ) ( PIN scan_out[7] ) ;
END NETS
END DESIGN
