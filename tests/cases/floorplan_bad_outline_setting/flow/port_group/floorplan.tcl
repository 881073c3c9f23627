# ============================================================================
# floorplan.tcl
# Outline setting under test
# ============================================================================

set core_side 95.04
set_routing_layers -signal M2-M5 -clock M4-M5
