VERSION 5.8 ;
DESIGN banned_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 2 ;
    - keep INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - banned INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
