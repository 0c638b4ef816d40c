VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - tv2_2x2
      + RECT TopMetal1 ( -2000 -2000 ) ( 2000 2000 )
      + RECT TopVia2 ( -1400 -1400 ) ( -500 -500 )
      + RECT TopVia2 ( 500 -1400 ) ( 1400 -500 )
      + RECT TopVia2 ( -1400 500 ) ( -500 1400 )
      + RECT TopVia2 ( 500 500 ) ( 1400 1400 )
      + RECT TopMetal2 ( -2000 -2000 ) ( 2000 2000 ) ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 97000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 50000 ) tv2_2x2 ;
END SPECIALNETS
END DESIGN
