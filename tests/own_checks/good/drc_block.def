VERSION 5.8 ;
DESIGN rme_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 3 ;
    - u_left fakeram_256x128 + FIXED ( 1000 2000 ) N ;
    - u_right fakeram_256x128 + FIXED ( 20000 2000 ) FN ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 500 500 ) N ;
END COMPONENTS
END DESIGN
