# ----------------------------------------------------------------------------
# scan_crossing.def
# Scan chains that cross clock domains without proper lockups
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_crossing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 100800 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 417 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - cfg_first sg13g2_sdfrbpq_1 + PLACED ( 9600 3780 ) N ;
    - core_first sg13g2_sdfrbpq_1 + PLACED ( 38400 3780 ) N ;
    - cfg_second sg13g2_sdfrbpq_1 + PLACED ( 67200 3780 ) N ;
    - cfg_third sg13g2_sdfrbpq_1 + PLACED ( 96000 3780 ) N ;
    - lockup_rising sg13g2_dfrbpq_1 + PLACED ( 124800 3780 ) N ;
    - core_second sg13g2_sdfrbpq_1 + PLACED ( 153600 3780 ) N ;
    - core_gate sg13g2_slgcp_1 + PLACED ( 182400 3780 ) N ;
    - enable_tie sg13g2_tiehi + PLACED ( 4800 3780 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( core_gate CLK ) ( lockup_rising CLK ) ;
    - gated_core_clk ( core_gate GCLK ) ( core_first CLK ) ( core_second CLK ) ;
    - cfg_clk ( PIN cfg_clk ) ( cfg_first CLK ) ( cfg_second CLK ) ( cfg_third CLK ) ;
    - scan_en ( PIN scan_en ) ( cfg_first SCE ) ( core_first SCE ) ( cfg_second SCE ) ( cfg_third SCE )
      ( core_second SCE ) ( core_gate SCE ) ;
    - gate_enable ( enable_tie L_HI ) ( core_gate GATE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( cfg_first SCD ) ;
    - chain_0_a ( cfg_first Q ) ( core_first SCD ) ;
    - chain_0_b ( core_first Q ) ( cfg_second SCD ) ;
    - scan_out[0] ( cfg_second Q ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( cfg_third SCD ) ;
    - chain_1_a ( cfg_third Q ) ( lockup_rising D ) ;
    - chain_1_b ( lockup_rising Q ) ( core_second SCD ) ;
    - scan_out[1] ( core_second Q ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
