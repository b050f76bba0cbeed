VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN az_focuser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1968000 1230000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4058 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
- u_fft_delay.u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 900000 300000 ) W ;
END COMPONENTS
END DESIGN
