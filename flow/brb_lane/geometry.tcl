# -----------------------------------------------------------------------------
# geometry.tcl  Lane macro columns and logic channels
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/util.tcl

set core [[ord::get_db_block] getCoreArea]

set core_left  [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_top   [to_microns [$core yMax]]

set macro_width  16.72
set macro_height 84.00

# The column's foot is a multiple of 2.16 um, which puts the macro pins on M4
# tracks and is a whole number of rows from the core's origin. The macro
# height and the gap are whole M4 pitches, so the macros above stay on tracks.
set macro_pitch 2.16

# Stacked macros stand one pitch apart. Abutted, the lowest pin of the upper
# macro lies too near the obstruction of the lower one, and the router cannot
# reach it without a spacing violation.
set macro_gap     2.16
set slot_height   [expr {$macro_height + $macro_gap}]
set column_bottom [expr {floor(($core_top - 3 * $macro_height - 2 * $macro_gap) / $macro_pitch) * $macro_pitch}]

set channel_width [expr {($core_right - $core_left - 4 * $macro_width) / 2.0}]

set column_x [dict create \
    A $core_left \
    B [expr {$core_left + $macro_width + $channel_width}] \
    C [expr {$core_left + 2 * $macro_width + $channel_width}] \
    D [expr {$core_right - $macro_width}]]
set column_orientation [dict create A MY B R0 C MY D R0]

# Logic channels between the pin sides of A and B, and of C and D
set channel_west [list [expr {$core_left + $macro_width}] [dict get $column_x B]]
set channel_east [list [expr {[dict get $column_x C] + $macro_width}] [dict get $column_x D]]
