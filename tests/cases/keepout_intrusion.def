# ----------------------------------------------------------------------------
# keepout_intrusion.def
# Layout with a cell, a wire and a strap in the keep-out
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_intrusion ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 100800 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 60480 N DO 417 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via2_3_gen + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 2 ;
    - u_far sg13g2_buf_1 + PLACED ( 9600 60480 ) N ;
    - u_inside sg13g2_buf_1 + PLACED ( 190080 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 200060 10080 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal4 2000 + SHAPE STRIPE ( 195000 0 ) ( 195000 100800 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 150000 0 ) ( 150000 100800 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 188000 0 ) ( 188000 100800 ) ;
END SPECIALNETS
NETS 1 ;
    - out ( u_far X ) ( PIN out )
      + ROUTED Metal2 ( 185040 60480 ) ( 185040 10080 ) via2_3_gen
      NEW Metal3 ( 185040 10080 ) ( 200060 10080 ) ;
END NETS
END DESIGN
