VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 256392 203580 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
        + PORT
            + LAYER M5 ( -36 -36 ) ( 36 36 )
            + PLACED ( 128088 203544 ) S ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
        + PORT
            + LAYER M5 ( -36 -36 ) ( 36 36 )
            + PLACED ( 40176 203544 ) S ;
    - req_valid + NET req_valid + DIRECTION OUTPUT + USE SIGNAL
        + PORT
            + LAYER M5 ( -36 -36 ) ( 36 36 )
            + PLACED ( 216000 203544 ) S ;
END PINS
END DESIGN
