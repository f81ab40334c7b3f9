# -----------------------------------------------------------------------------
# port_hold.tcl  Hold buffers on paths from the top's ports
# -----------------------------------------------------------------------------

# repair_timing leaves hold misses on paths that start at a port. Each such
# endpoint gets RVT buffers before it until 5 ps are met at FF, and they are
# kept out of later repair. The read stream into the front end has only about
# 50 ps of setup slack at SS, which a second buffer of 31 ps would spend.
proc repair_port_hold {stage} {
    set buffer_cell BUFx2_ASAP7_75t_R
    set margin      5.0
    set count       0
    for {set round 0} {$round < 4} {incr round} {
        set short {}
        foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set start [get_property $path startpoint]
            if {[llength [get_ports -quiet [get_full_name $start]]]} {
                lappend short [get_property $path endpoint]
            }
        }
        if {![llength $short]} {
            break
        }
        foreach endpoint $short {
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $endpoint] \
                            -buffer_name port_hold -net_name port_hold_net]
            set_dont_touch [get_cells [get_full_name $buffer]]
            incr count
        }
        if {$stage eq "global_route"} {
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
    }
    puts "$stage: $count hold buffers on paths from the ports"
}
