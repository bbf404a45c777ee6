VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecs ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - depth_valid + NET depth_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 200000 0 ) N ;
END PINS
END DESIGN
