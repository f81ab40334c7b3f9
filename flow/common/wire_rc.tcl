# -----------------------------------------------------------------------------
# wire_rc.tcl  Layer and wire estimates of a partition
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated as M5 wires, on which the tree is routed
set_wire_rc -clock -layer M5
