# ============================================================================
# floorplan.tcl
# Routing and outline settings under test
# ============================================================================

set channel 12.0
set_routing_layers -signal M2-M9 -clock M4-M9
