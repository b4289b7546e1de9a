VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sos_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1806240 1020600 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 3743 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 4800 1013040 FS DO 3743 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_lane0.u_bank.u_ram_lo.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 80640 215460 ) FS ;
    - u_lane0.u_bank.u_ram_hi.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 80640 825480 ) N ;
    - u_lane1.u_bank.u_ram_lo.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 940800 215460 ) N ;
    - u_lane1.u_bank.u_ram_hi.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 940800 825480 ) N ;
    - ld_valid_q sg13g2_sdfrbpq_1 + PLACED ( 600000 100000 ) N ;
    - cmd_valid_q sg13g2_sdfrbpq_1 + PLACED ( 620000 100000 ) N ;
END COMPONENTS
PINS 2 ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 800 )
        + PLACED ( 600000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 800 )
        + PLACED ( 1791000 0 ) N ;
END PINS
NETS 2 ;
    - ld_valid ( PIN ld_valid ) ( ld_valid_q D ) ;
    - clk ( PIN clk ) ( ld_valid_q CLK ) ( cmd_valid_q CLK ) ;
END NETS
END DESIGN
