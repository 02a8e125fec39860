VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_unknown_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 2 ;
    - kept INVx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - stray INVx1_ASAP7_75t_Q + PLACED ( 2700 270 ) N ;
END COMPONENTS
END DESIGN
