VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 9 ;
    - chain0_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - chain0_q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10000 0 ) N ;
    - chain0_q\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20000 0 ) N ;
    - chain0_q\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30000 0 ) N ;
    - chain1_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 5000 ) N ;
    - chain1_q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10000 5000 ) N ;
    - chain1_q\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20000 5000 ) N ;
    - chain1_q\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30000 5000 ) N ;
    - enable_low sg13g2_tielo + PLACED ( 40000 5000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - chain0_q\[0\] ( chain0_q\[0\]$_DFF_P_ Q ) ( chain0_q\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - chain0_q\[1\] ( chain0_q\[1\]$_DFF_P_ Q ) ( chain0_q\[2\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - chain0_q\[2\] ( chain0_q\[2\]$_DFF_P_ Q ) ( chain0_q\[3\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_q\[3\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - chain1_q\[0\] ( chain1_q\[0\]$_DFF_P_ Q ) ( chain1_q\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - chain1_q\[1\] ( chain1_q\[1\]$_DFF_P_ Q ) ( chain1_q\[2\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - chain1_q\[2\] ( chain1_q\[2\]$_DFF_P_ Q ) ( chain1_q\[3\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_q\[3\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_q\[0\]$_DFF_P_ SCE ) ( chain0_q\[1\]$_DFF_P_ SCE ) ( chain0_q\[2\]$_DFF_P_ SCE ) ( chain0_q\[3\]$_DFF_P_ SCE ) ( chain1_q\[0\]$_DFF_P_ SCE ) ( chain1_q\[1\]$_DFF_P_ SCE ) ( chain1_q\[3\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - enable_low ( enable_low L_LO ) ( chain1_q\[2\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_q\[0\]$_DFF_P_ CLK ) ( chain0_q\[1\]$_DFF_P_ CLK ) ( chain0_q\[2\]$_DFF_P_ CLK ) ( chain0_q\[3\]$_DFF_P_ CLK ) ( chain1_q\[0\]$_DFF_P_ CLK ) ( chain1_q\[1\]$_DFF_P_ CLK ) ( chain1_q\[2\]$_DFF_P_ CLK ) ( chain1_q\[3\]$_DFF_P_ CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( chain0_q\[0\]$_DFF_P_ RESET_B ) ( chain0_q\[1\]$_DFF_P_ RESET_B ) ( chain0_q\[2\]$_DFF_P_ RESET_B ) ( chain0_q\[3\]$_DFF_P_ RESET_B ) ( chain1_q\[0\]$_DFF_P_ RESET_B ) ( chain1_q\[1\]$_DFF_P_ RESET_B ) ( chain1_q\[2\]$_DFF_P_ RESET_B ) ( chain1_q\[3\]$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - data ( PIN data ) ( chain0_q\[0\]$_DFF_P_ D ) ( chain0_q\[1\]$_DFF_P_ D ) ( chain0_q\[2\]$_DFF_P_ D ) ( chain0_q\[3\]$_DFF_P_ D ) ( chain1_q\[0\]$_DFF_P_ D ) ( chain1_q\[1\]$_DFF_P_ D ) ( chain1_q\[2\]$_DFF_P_ D ) ( chain1_q\[3\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
