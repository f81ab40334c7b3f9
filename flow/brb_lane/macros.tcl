# -----------------------------------------------------------------------------
# macros.tcl  Lane level memories in four columns
# -----------------------------------------------------------------------------

# Columns A to D stand west to east. A and C are mirrored, so that their pins
# face east, and B and D are not, so that two logic channels are each faced by
# two columns of pins. Level 0 fills A, B and C but for the top of C, which
# holds the shared macro of levels 2 and up beside level 1 in D. Every column
# ends within a row of the core's top, and D has its free third at the bottom,
# next to the output pins.

source [file dirname [info script]]/geometry.tcl

# Column, and slot from the bottom, of each memory
set slots {
    u_level0_bank0 A 0
    u_level0_bank1 A 1
    u_level0_bank2 A 2
    u_level0_bank3 B 0
    u_level0_bank4 B 1
    u_level0_bank5 B 2
    u_level0_bank6 C 0
    u_level0_bank7 C 1
    u_upper_levels C 2
    u_level1_bank0 D 1
    u_level1_bank1 D 2
}

# =============================================================================
# Placement
# =============================================================================

foreach {memory column slot} $slots {
    set inst [find_macro "*.$memory.*"]
    set x    [dict get $column_x $column]
    set y    [expr {$column_bottom + $slot * $slot_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [dict get $column_orientation $column]
    $inst setPlacementStatus FIRM
}
