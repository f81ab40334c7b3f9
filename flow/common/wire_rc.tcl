# -----------------------------------------------------------------------------
# wire_rc.tcl  Layer and wire estimates of a partition
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated as M5 wires, on which the tree is routed
set_wire_rc -clock -layer M5

# Where the router can estimate from the extraction rules, the partition
# takes those estimates instead. With the layer values above, global routing
# put the front end's receive flip-flops, on long leaf wires along the west
# edge, 10 ps later against the mean than extraction did, and the repair
# after it added two hold buffers (70 ps at SS) to each read-stream input.
if {[info exists ::env(ESTIMATE_TCL)] && $::env(ESTIMATE_TCL) ne ""} {
    source $::env(ESTIMATE_TCL)
}
