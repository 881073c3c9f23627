# ============================================================================
# floorplan.tcl
# Routing and outline settings under test
# ============================================================================

set core_side 89.64
set_routing_layers -signal M2-M5 -clock M4-M5
