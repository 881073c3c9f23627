# ============================================================================
# final.def
# Layout without the power table's buffer _22706_
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 3 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - busy_q$_SDFF_PP1_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _22705_ INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - busy_q ( busy_q$_SDFF_PP1_ QN ) ( _22705_ A ) + USE SIGNAL ;
    - busy ( PIN busy ) ( _22705_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
