VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 160000 ) ;
COMPONENTS 4 ;
    - u_bank0 sf_bank + FIXED ( 3456 2160 ) N ;
    - u_bank1 sf_bank + FIXED ( 158976 2160 ) FN ;
    - u_ram fakeram_256x64
      + FIXED ( 0 120000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 100000 150000 ) N ;
END COMPONENTS
END DESIGN
