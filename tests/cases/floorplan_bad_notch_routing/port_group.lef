# ============================================================================
# port_group.lef
# Partition outline for the floorplan check
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO port_group
  CLASS BLOCK ;
  SIZE 90 BY 90 ;
END port_group
END LIBRARY
