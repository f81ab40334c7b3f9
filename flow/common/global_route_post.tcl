# -----------------------------------------------------------------------------
# global_route_post.tcl  Hold pass with the global routes
# -----------------------------------------------------------------------------

# The front end's receive flip-flops have 13 to 40 ps between setup at SS
# and hold at FF. The flow's repair keeps 15 ps of setup margin there and
# takes every hold buffer of the read stream back, so a second hold pass
# may spend setup slack down to zero, with SLVT buffers alone, which cost
# the least at SS for their delay at FF.
global_route -start_incremental
estimate_parasitics -global_routing

set slower_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
set_dont_use $slower_buffers
repair_timing -hold -setup_margin 0 -hold_margin 6 -verbose
unset_dont_use $slower_buffers

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
