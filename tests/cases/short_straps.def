# ----------------------------------------------------------------------------
# short_straps.def
# Layout whose VSS strap is too short for a feed point
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN short_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 500000 ) ;
COMPONENTS 1 ;
    - u_cell sg13g2_buf_1 + PLACED ( 9600 60480 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 100000 10000 ) ( 100000 490000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 400000 10000 ) ( 400000 490000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 250000 10000 ) ( 250000 490000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 550000 250000 ) ( 550000 350000 ) ;
END SPECIALNETS
END DESIGN
