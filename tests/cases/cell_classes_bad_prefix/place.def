# ============================================================================
# place.def
# Placement with a buffer name outside the class table
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 4 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - busy_q$_SDFF_PP1_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _22705_ INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - eco_buffer7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - busy_q ( busy_q$_SDFF_PP1_ QN ) ( _22705_ A ) + USE SIGNAL ;
    - busy_n ( _22705_ Y ) ( eco_buffer7 A ) + USE SIGNAL ;
    - busy ( PIN busy ) ( eco_buffer7 Y ) + USE SIGNAL ;
END NETS
END DESIGN
