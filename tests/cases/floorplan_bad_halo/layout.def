# ============================================================================
# layout.def
# Top with no keep-out around its blocks
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bulwark_fe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 440000 352000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4000 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_port_group0 port_group + FIXED ( 10000 112000 ) N ;
    - u_port_group1 port_group + FIXED ( 10000 10000 ) N ;
    - u_port_group2 port_group + FIXED ( 112000 10000 ) N ;
    - u_port_group3 port_group + FIXED ( 214000 10000 ) N ;
    - g_bank\[0\].u_bank.g_column\[0\].u_macro.u_macro fakeram7_64x256 + FIXED ( 10000 230000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 150000 150000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 152000 150000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 154000 150000 ) N ;
END COMPONENTS
PINS 11 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + FIXED ( 218000 174000 ) N ;
    - xbar_data[0] + NET xbar_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 352000 ) N ;
    - xbar_credit + NET xbar_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 352000 ) N ;
    - reach_valid + NET reach_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 440000 100000 ) N ;
    - mgmt_req + NET mgmt_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 440000 120000 ) N ;
    - link0_data[0] + NET link0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 150000 ) N ;
    - pg_clk0 + NET pg_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 140000 ) N ;
    - link4_data[0] + NET link4_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 105000 0 ) N ;
    - pg_clk2 + NET pg_clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 352000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25000 352000 ) N ;
END PINS
BLOCKAGES 10 ;
    - LAYER M1 RECT ( 220100 176100 ) ( 440000 352000 ) ;
    - LAYER M2 RECT ( 220100 176100 ) ( 440000 352000 ) ;
    - LAYER M3 RECT ( 220100 176100 ) ( 440000 352000 ) ;
    - LAYER M4 RECT ( 220100 176100 ) ( 440000 352000 ) ;
    - LAYER M5 RECT ( 220100 176100 ) ( 440000 352000 ) ;
    - LAYER M6 RECT ( 220100 176100 ) ( 440000 352000 ) ;
    - LAYER M7 RECT ( 220100 176100 ) ( 440000 352000 ) ;
    - LAYER M8 RECT ( 220100 176100 ) ( 440000 352000 ) ;
    - LAYER M9 RECT ( 220100 176100 ) ( 440000 352000 ) ;
    - PLACEMENT RECT ( 220000 176000 ) ( 440000 352000 ) ;
END BLOCKAGES
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - qa ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - qb ( flop_b QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
