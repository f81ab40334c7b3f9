# -----------------------------------------------------------------------------
# floorplan.tcl  Partitions in one row between the channels
# -----------------------------------------------------------------------------

# The front end and the four lanes stand west to east in data-flow order, all
# at the height of the south channel. Lanes 0 and 2 keep their pins on the
# south edge, and lanes 1 and 3 are mirrored about the x axis, which puts the
# same pin map on the north edge. The channels take what the die leaves.

source [file dirname [info script]]/../common/util.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]

set die_width  [to_microns [$die xMax]]
set die_height [to_microns [$die yMax]]

# Partitions start on the 0.432 um grid of the M5 tracks and the sites, and on
# the 2.16 um grid of the rows and the M4 tracks, so that every partition pin
# lies on a track of the top. Gaps are at least 2.16 um.
set x_grid        0.432
set west_channel  6.048
set south_channel 10.8
set gap           2.16
set channel_limit 12.0

# =============================================================================
# Partitions
# =============================================================================

set frontend [find_macro u_frontend]
set lanes    [lmap index {0 1 2 3} {find_macro u_lane$index}]

set height [to_microns [[$frontend getMaster] getHeight]]
foreach lane $lanes {
    if {[to_microns [[$lane getMaster] getHeight]] != $height} {
        error "floorplan: [$lane getName] is not as tall as the front end"
    }
}

set x $west_channel
set gap_left {}
foreach inst [concat $frontend $lanes] {
    set x [expr {ceil($x / $x_grid - 1e-6) * $x_grid}]
    if {$gap_left ne ""} {
        # The gap before each lane takes no cells, because its rows would be
        # too short for taps
        odb::dbBlockage_create $block [to_dbu $gap_left] [to_dbu $south_channel] \
            [to_dbu $x] [to_dbu [expr {$south_channel + $height}]]
    }
    set orientation R0
    if {[regexp {u_lane([13])$} [$inst getName]]} {
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $south_channel] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-10s %-2s at x %8.3f to %8.3f" [$inst getName] $orientation \
        $x [expr {$x + [to_microns [[$inst getMaster] getWidth]]}]]
    set gap_left [expr {$x + [to_microns [[$inst getMaster] getWidth]]}]
    set x [expr {$gap_left + $gap}]
}

# =============================================================================
# Channels
# =============================================================================

set east_channel  [expr {$die_width - $gap_left}]
set north_channel [expr {$die_height - $south_channel - $height}]

puts [format "floorplan: channels west %.3f, east %.3f, south %.3f, north %.3f um" \
    $west_channel $east_channel $south_channel $north_channel]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" \
    $die_width $die_height [expr {$die_width / $die_height}]]

foreach {name width} [list east $east_channel north $north_channel south $south_channel] {
    if {$width <= 0.0 || $width > $channel_limit + 1e-6} {
        error "floorplan: the $name channel is [format %.3f $width] um wide, against at most $channel_limit"
    }
}

# =============================================================================
# Stream enables
# =============================================================================

# Each stream enable gates its port's handshake after the partition's or the
# gather's own register, so it stands at its stream's edge: the read enable
# beside the front end's s_axis_tready pin, the output enable at the middle of
# the east edge, where the output handshake pins are. Both are flip-flops with
# asynchronous clear, whose tie cells carry their names too.
proc anchor_cell {pattern x y} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] flip-flops match $pattern"
    }
    set inst [lindex $found 0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[to_dbu $y] >= [$box yMin] && [to_dbu $y] < [$box yMax] &&
            [to_dbu $x] >= [$box xMin] && [to_dbu $x] < [$box xMax]} {
            set site  [$row getSpacing]
            set left  [expr {[$box xMin] + (([to_dbu $x] - [$box xMin]) / $site) * $site}]
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            puts "floorplan: [$inst getName] at [to_microns $left] [to_microns [$box yMin]]"
            return
        }
    }
    error "floorplan: no row under $x $y for $pattern"
}

set ready_pin [[$frontend findITerm s_axis_tready] getBBox]
anchor_cell {u_reset.read_stream_enable*} 2.16 \
    [to_microns [expr {([$ready_pin yMin] + [$ready_pin yMax]) / 2}]]
anchor_cell {u_reset.output_stream_enable*} [expr {$die_width - 6.48}] \
    [expr {$die_height / 2.0}]

# =============================================================================
# Scan flip-flops
# =============================================================================

source [file dirname [info script]]/../common/scan_swap.tcl
