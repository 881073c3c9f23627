# ============================================================================
# floorplan.tcl
# Routing and outline settings under test
# ============================================================================

set utilization 0.58
set_routing_layers -signal M2-M5 -clock M4-M5
