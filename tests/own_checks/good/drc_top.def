VERSION 5.8 ;
DESIGN rme_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 120000 ) ;
COMPONENTS 2 ;
    - u_core0 rme_core + FIXED ( 10000 5000 ) N ;
    - u_core1 rme_core + FIXED ( 55000 5000 ) FN ;
END COMPONENTS
END DESIGN
