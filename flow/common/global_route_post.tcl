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

# Read-stream cone in SLVT
# The cells from the read-stream ports to the receive entries, the entry
# flip-flops included, take the SLVT cell of the same size. Each ps that they
# save at SS counts against the derates of both clock paths, and the hold
# pass below puts back what they lose at FF in SLVT buffers.
if {[info exists ::env(FAST_INPUT_PORTS)]} {
    set swapped 0
    set ports [get_ports $::env(FAST_INPUT_PORTS)]
    foreach cell [get_fanout -from $ports -only_cells -flat] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast_name]} {
            continue
        }
        set fast [[ord::get_db] findMaster $fast_name]
        if {$fast eq "NULL"} {
            continue
        }
        $inst swapMaster $fast
        incr swapped
    }
    puts "global_route_post: $swapped cells of the read-stream cone set to SLVT"
    estimate_parasitics -global_routing
}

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
