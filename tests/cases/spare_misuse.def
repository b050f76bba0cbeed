# ----------------------------------------------------------------------------
# spare_misuse.def
# Spare cells on a chain, clocked, untied and not fixed
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_misuse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 100800 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 417 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - cfg_first sg13g2_sdfrbpq_1 + PLACED ( 9600 3780 ) N ;
    - spare_00_tie sg13g2_tielo + FIXED ( 38400 3780 ) N ;
    - spare_00_flop sg13g2_sdfrbpq_1 + FIXED ( 40320 3780 ) N ;
    - spare_01_tie sg13g2_tielo + FIXED ( 96000 3780 ) N ;
    - spare_01_nand sg13g2_nand2_1 + PLACED ( 97920 3780 ) N ;
    - spare_01_inverter_a sg13g2_inv_1 + FIXED ( 99840 3780 ) N ;
END COMPONENTS
PINS 4 ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - cfg_clk ( PIN cfg_clk ) ( cfg_first CLK ) ( spare_00_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( cfg_first SCE ) ( spare_00_flop SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( cfg_first SCD ) ;
    - chain_0_a ( cfg_first Q ) ( spare_00_flop SCD ) ;
    - scan_out[0] ( spare_00_flop Q ) ( PIN scan_out[0] ) ;
    - spare_00_low ( spare_00_tie L_LO ) ( spare_00_flop D ) ( spare_00_flop RESET_B ) ;
    - spare_01_low ( spare_01_tie L_LO ) ( spare_01_nand A ) ( spare_01_inverter_a A ) ;
    - spare_01_used ( spare_01_inverter_a Y ) ( cfg_first D ) ;
    - cfg_first_reset ( cfg_first RESET_B ) ;
END NETS
END DESIGN
