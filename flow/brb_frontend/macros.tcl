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

# The two register files of a corner stand 2.16 um apart. Abutted, the lowest
# pin of the upper one lies too near the obstruction of the lower one for the
# router.
set macro_gap   2.16
set slot_height [expr {$macro_height + $macro_gap}]

# Macro pins sit on M4 tracks when the macro's y is a multiple of 0.048 um.
# The west edge lies half a pitch off the M5 tracks (0.012 um plus multiples
# of 0.048 um), so that no via can land on a pin. A via there reaches past the
# pin into the macro's own M4 supply rails, which stop 0.024 um beside it.
set track  0.048
set x      [expr {floor(($core_right - $macro_width - $track / 2) / $track) * $track + $track / 2}]
set south  [expr {ceil(($core_lower + $end_strip) / $track) * $track}]
set north  [expr {floor(($core_upper - $end_strip - $slot_height - $macro_height) / $track) * $track}]

set slots [list \
    0 $south \
    2 [expr {$south + $slot_height}] \
    3 $north \
    1 [expr {$north + $slot_height}]]

foreach {stream y} $slots {
    set inst [find_macro "g_stream\\\[$stream\\\].*"]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
}
