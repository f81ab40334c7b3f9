# -----------------------------------------------------------------------------
# targets.tcl  Lane floorplan and scan targets for the floorplan check
# -----------------------------------------------------------------------------

# Cells and macros over the core: 52% at the outline, at most 10 points more
# once scan, port buffers and placement repair are in
set utilization_range {0.47 0.62}

# SLVT cells among all logic cells, as the specification allows
set slvt_share_max 0.35

# Rows end this far beside and below the macro columns (x y, um)
set macro_halo {2.16 1.08}

# Columns A and C mirrored, B and D upright
set macro_orientations {
    *.u_level0_bank0.* MY
    *.u_level0_bank1.* MY
    *.u_level0_bank2.* MY
    *.u_level0_bank3.* R0
    *.u_level0_bank4.* R0
    *.u_level0_bank5.* R0
    *.u_level0_bank6.* MY
    *.u_level0_bank7.* MY
    *.u_upper_levels.* MY
    *.u_level1_bank0.* R0
    *.u_level1_bank1.* R0
}

# All pins on the south edge, inputs in the west half and outputs in the east
set pin_rules {
    {* input  bottom 0.0 0.5}
    {* output bottom 0.5 1.0}
}

set scan_chains       4
set top_routing_layer M6
set supply_pin_layer  M6
