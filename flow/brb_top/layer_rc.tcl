# -----------------------------------------------------------------------------
# layer_rc.tcl  Layer and wire estimates of the top level
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated as M5 wires, as in the partitions
set_wire_rc -clock -layer M5

source [file dirname [info script]]/wire_rc.tcl
