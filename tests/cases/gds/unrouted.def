VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unrouted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 2 ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - a ( PIN a ) ( u_inv A ) + USE SIGNAL ;
    - a_n ( u_inv Y ) ( u_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
