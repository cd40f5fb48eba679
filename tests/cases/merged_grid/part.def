VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
VIAS 1 ;
    - feed_via
      + RECT Metal5 ( -2000 -2000 ) ( 2000 2000 )
      + RECT TopVia1 ( -1470 -1470 ) ( -1050 -1050 )
      + RECT TopVia1 ( -630 -1470 ) ( -210 -1050 )
      + RECT TopVia1 ( 210 -1470 ) ( 630 -1050 )
      + RECT TopVia1 ( 1050 -1470 ) ( 1470 -1050 )
      + RECT TopVia1 ( -1470 -630 ) ( -1050 -210 )
      + RECT TopVia1 ( -630 -630 ) ( -210 -210 )
      + RECT TopVia1 ( 210 -630 ) ( 630 -210 )
      + RECT TopVia1 ( 1050 -630 ) ( 1470 -210 )
      + RECT TopVia1 ( -1470 210 ) ( -1050 630 )
      + RECT TopVia1 ( -630 210 ) ( -210 630 )
      + RECT TopVia1 ( 210 210 ) ( 630 630 )
      + RECT TopVia1 ( 1050 210 ) ( 1470 630 )
      + RECT TopVia1 ( -1470 1050 ) ( -1050 1470 )
      + RECT TopVia1 ( -630 1050 ) ( -210 1470 )
      + RECT TopVia1 ( 210 1050 ) ( 630 1470 )
      + RECT TopVia1 ( 1050 1050 ) ( 1470 1470 )
      + RECT TopMetal1 ( -2000 -2000 ) ( 2000 2000 ) ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal1 ( -2000 -30000 ) ( 2000 30000 )
      + FIXED ( 10000 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 10000 0 ) ( 10000 60000 )
      NEW Metal5 0 + SHAPE STRIPE ( 10000 50000 ) feed_via ;
END SPECIALNETS
END DESIGN
