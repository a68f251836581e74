VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN osier_apg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1190400 1904640 ) ;
COMPONENTS 4 ;
    - u_mc0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 5280 495000 ) N + HALO 20000 20000 20000 20000 ;
    - u_sequencer.pc\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 400000 620000 ) N ;
    - u_sequencer.pc\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 900000 400000 ) N ;
    - _100_ sg13g2_buf_1 + PLACED ( 900000 410000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_pg + NET clk_pg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 600000 1904640 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 900000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 0 ) ( 1000 2000 )
        + PLACED ( 950000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -900000 ) ( 1000 900000 )
        + FIXED ( 100000 952320 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 100000 10000 ) ( 100000 1890000 ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - clk_pg ( PIN clk_pg ) ( u_sequencer.pc\[0\]$_DFF_P_ CLK ) ( u_sequencer.pc\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sequencer.pc\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - chain_link ( u_sequencer.pc\[0\]$_DFF_P_ Q ) ( _100_ A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( _100_ X ) + USE SIGNAL ;
END NETS
END DESIGN
