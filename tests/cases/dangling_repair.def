# ----------------------------------------------------------------------------
# dangling_repair.def
# Layout with a repair inverter that drives nothing
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dangling_repair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 100800 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 417 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_tie sg13g2_tielo + PLACED ( 9600 3780 ) N ;
    - rebuffer433 sg13g2_inv_4 + PLACED ( 11520 3780 ) N ;
    - rebuffer483 sg13g2_inv_1 + PLACED ( 14400 3780 ) N ;
    - rebuffer484 sg13g2_inv_1 + PLACED ( 15840 3780 ) N ;
    - rebuffer485 sg13g2_inv_1 + PLACED ( 17280 3780 ) N ;
    - output1 sg13g2_buf_1 + PLACED ( 18720 3780 ) N ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 38400 3780 ) N ;
    - spare_00_tie sg13g2_tielo + FIXED ( 96000 3780 ) N ;
    - spare_00_nand sg13g2_nand2_1 + FIXED ( 97920 3780 ) N ;
    - spare_00_inverter_a sg13g2_inv_1 + FIXED ( 99840 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_flop RESET_B ) + USE SIGNAL ;
    - a ( PIN a ) ( u_flop D ) + USE SIGNAL ;
    - y ( u_flop Q ) ( PIN y ) + USE SIGNAL ;
    - scan_out ( output1 X ) ( PIN scan_out ) + USE SIGNAL ;
    - tie_low ( u_tie L_LO ) ( rebuffer433 A ) + USE SIGNAL ;
    - net433 ( rebuffer433 Y ) ( rebuffer483 A ) ( rebuffer484 A ) + USE SIGNAL ;
    - net483 ( rebuffer483 Y ) + USE SIGNAL ;
    - net484 ( rebuffer484 Y ) ( rebuffer485 A ) + USE SIGNAL ;
    - net485 ( rebuffer485 Y ) ( output1 A ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie L_LO ) ( spare_00_nand A ) ( spare_00_nand B ) ( spare_00_inverter_a A ) + USE SIGNAL ;
END NETS
END DESIGN
