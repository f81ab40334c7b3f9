# -----------------------------------------------------------------------------
# macros.tcl  Front-end row memories along the east side
# -----------------------------------------------------------------------------

# Each lane stream's register file stands at the east edge, next to the corner
# where its dispatch pins leave: lane streams 0 and 2 at the south-east corner
# and 1 and 3 at the north-east corner. Their pins face west, into the logic.
# A strip of about 12 um stays free at either end for the dispatch registers.

source [file dirname [info script]]/../common/util.tcl

set core       [[ord::get_db_block] getCoreArea]
set core_right [to_microns [$core xMax]]
set core_lower [to_microns [$core yMin]]
set core_upper [to_microns [$core yMax]]

set macro_width  8.36
set macro_height 33.60
set end_strip    12.0

# Macro pins sit on M4 tracks when the macro's y is a multiple of 0.048 um
set track  0.048
set x      [expr {$core_right - $macro_width}]
set south  [expr {ceil(($core_lower + $end_strip) / $track) * $track}]
set north  [expr {floor(($core_upper - $end_strip - 2 * $macro_height) / $track) * $track}]

set slots [list \
    0 $south \
    2 [expr {$south + $macro_height}] \
    3 $north \
    1 [expr {$north + $macro_height}]]

foreach {stream y} $slots {
    set inst [find_macro "g_stream\\\[$stream\\\].*"]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
}
