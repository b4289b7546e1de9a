VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_antennas_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
- u1 sg13g2_buf_1 + PLACED ( 9120 7560 ) N ;
END COMPONENTS
PINS 3 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -400 -100 ) ( 400 100 ) + FIXED ( 400 10000 ) N ;
- spare + NET spare + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -400 -100 ) ( 400 100 ) + FIXED ( 400 5000 ) N ;
- y + NET y + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -400 -100 ) ( 400 100 ) + FIXED ( 19600 10000 ) N ;
END PINS
NETS 3 ;
- a ( PIN a ) ( u1 A ) + USE SIGNAL ;
- spare ( PIN spare ) + USE SIGNAL ;
- y ( PIN y ) ( u1 X ) + USE SIGNAL ;
END NETS
END DESIGN
