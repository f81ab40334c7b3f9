# -----------------------------------------------------------------------------
# targets.tcl  Front-end floorplan and scan targets for the floorplan check
# -----------------------------------------------------------------------------

# Cells and macros over the core: 52% at the outline, at most 10 points more
# once scan, port buffers and placement repair are in
set utilization_range {0.47 0.62}

# SLVT cells among all logic cells, as the specification allows
set slvt_share_max 0.35

# Rows end this far beside and above and below the register files (x y, um)
set macro_halo {2.16 1.08}

set macro_orientations {
    * R0
}

# Dispatch pins of lanes 0 and 2 at the south-east corner, of lanes 1 and 3
# at the north-east corner
proc lane_pins {lanes} {
    set pins {}
    foreach lane $lanes {
        lappend pins "dispatch_valid\\\[$lane\\\]" "dispatch_credit\\\[$lane\\\]"
        for {set bit [expr {60 * $lane}]} {$bit < 60 * ($lane + 1)} {incr bit} {
            lappend pins "dispatch_data\\\[$bit\\\]"
        }
    }
    return $pins
}

set pin_rules [list \
    {s_axis_* any left 0.0 1.0} \
    [list [lane_pins {0 2}] any bottom 0.2 1.0] \
    [list [lane_pins {1 3}] any top 0.4 1.0] \
    {scan_* any bottom 0.0 0.2} \
    {{clk rst_n cfg_* status_*} any top 0.0 0.4}]

set scan_chains       4
set top_routing_layer M6
set supply_pin_layer  M6
