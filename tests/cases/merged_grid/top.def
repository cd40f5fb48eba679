VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
VIAS 3 ;
    - strap_via_4
      + RECT TopMetal1 ( -2000 -1000 ) ( 2000 1000 )
      + RECT TopVia2 ( -1450 -450 ) ( -550 450 )
      + RECT TopVia2 ( 550 -450 ) ( 1450 450 )
      + RECT TopMetal2 ( -2000 -1000 ) ( 2000 1000 ) ;
    - strap_via_6
      + RECT TopMetal1 ( -3000 -1000 ) ( 3000 1000 )
      + RECT TopVia2 ( -1450 -450 ) ( -550 450 )
      + RECT TopVia2 ( 550 -450 ) ( 1450 450 )
      + RECT TopMetal2 ( -3000 -1000 ) ( 3000 1000 ) ;
    - feed_via_6
      + RECT Metal5 ( -3000 -1000 ) ( 3000 1000 )
      + RECT TopVia1 ( -2310 -210 ) ( -1890 210 )
      + RECT TopVia1 ( -1470 -210 ) ( -1050 210 )
      + RECT TopVia1 ( -630 -210 ) ( -210 210 )
      + RECT TopVia1 ( 210 -210 ) ( 630 210 )
      + RECT TopVia1 ( 1050 -210 ) ( 1470 210 )
      + RECT TopVia1 ( 1890 -210 ) ( 2310 210 )
      + RECT TopMetal1 ( -3000 -1000 ) ( 3000 1000 ) ;
END VIAS
COMPONENTS 2 ;
    - u_part0 grid_part + PLACED ( 20000 20000 ) N ;
    - u_part1 grid_part + PLACED ( 60000 20000 ) FN ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( u_part0 VDD ) ( u_part1 VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 25000 ) ( 120000 25000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 110000 20000 ) ( 110000 60000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 30000 25000 ) strap_via_4
      NEW TopMetal1 0 + SHAPE STRIPE ( 90000 25000 ) strap_via_4
      NEW TopMetal1 0 + SHAPE STRIPE ( 110000 25000 ) strap_via_6
      NEW Metal5 0 + SHAPE STRIPE ( 110000 50000 ) feed_via_6 ;
END SPECIALNETS
END DESIGN
