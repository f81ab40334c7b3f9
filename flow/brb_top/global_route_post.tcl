# -----------------------------------------------------------------------------
# global_route_post.tcl  Port hold again with the global routes
# -----------------------------------------------------------------------------

# The partitions' clock branches were balanced on the tree's own global
# routes, before the repairs after the tree moved cells, and a branch 20 ps
# late at FF once took 12 ps of hold from the read stream into the front end.
# Its hold buffers are therefore checked again with these global routes, and
# the guides written anew.
source [file dirname [info script]]/port_hold.tcl
source [file dirname [info script]]/clock_balance.tcl

# The read stream's hold, which the tree's hook kept out of the flow's repair,
# is timed again here
foreach inst [partition_instances] {
    set pins [stream_pins $inst]
    if {[llength $pins]} {
        unset_path_exceptions -hold -to $pins
    }
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_port_hold global_route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_guides $::env(RESULTS_DIR)/route.guide
