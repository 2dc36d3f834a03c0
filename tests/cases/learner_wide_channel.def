VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vtep_learner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 548752 277920 ) ;
COMPONENTS 8 ;
    - u_bank0 vtep_bank + FIXED ( 10000 12000 ) N ;
    - u_bank1 vtep_bank + FIXED ( 144688 12000 ) N ;
    - u_bank2 vtep_bank + FIXED ( 281376 12000 ) N ;
    - u_bank3 vtep_bank + FIXED ( 416064 12000 ) N ;
    - u_bank4 vtep_bank + FIXED ( 10000 144960 ) FS ;
    - u_bank5 vtep_bank + FIXED ( 144688 144960 ) FS ;
    - u_bank6 vtep_bank + FIXED ( 281376 144960 ) FS ;
    - u_bank7 vtep_bank + FIXED ( 416064 144960 ) FS ;
END COMPONENTS
END DESIGN
