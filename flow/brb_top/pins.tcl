# -----------------------------------------------------------------------------
# pins.tcl  Top-level pins by interface and edge
# -----------------------------------------------------------------------------

# Ports that feed a partition pin stand straight across the channel from it,
# so that the wire between them has no jog. The rest are spread over their
# edge in the order of the interface.

source [file dirname [info script]]/../common/util.tcl

set die [[ord::get_db_block] getDieArea]

set die_width  [to_microns [$die xMax]]
set die_height [to_microns [$die yMax]]

# Vertical layer on the north and south edges, horizontal on the west and east.
# The flow sources this file inside a procedure, so what the procedures below
# share is global.
set ::edge_layer [dict create north M5 south M5 west M4 east M4]
set ::pin_depth  0.288
set ::taken      [dict create]

# =============================================================================
# Tracks
# =============================================================================

# Origin and pitch of the tracks that a pin on the edge can use
proc track_pattern {edge} {
    set layer [[[ord::get_db] getTech] findLayer [dict get $::edge_layer $edge]]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    if {$edge in {north south}} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list [to_microns $origin] [to_microns $step]
}

# Places one pin on the track nearest to "along" (microns along the edge)
# that leaves a free track on either side, moving out two tracks at a time
proc place_on_edge {pin edge along} {
    set die [[ord::get_db_block] getDieArea]
    set die_width  [to_microns [$die xMax]]
    set die_height [to_microns [$die yMax]]
    lassign [track_pattern $edge] origin step
    set track [expr {int(round(($along - $origin) / $step))}]
    set chosen {}
    foreach shift {0 2 -2 4 -4 6 -6 8 -8 10 -10 12 -12} {
        set candidate [expr {$track + $shift}]
        if {![dict exists $::taken $edge $candidate] &&
            ![dict exists $::taken $edge [expr {$candidate - 1}]] &&
            ![dict exists $::taken $edge [expr {$candidate + 1}]]} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        error "pins: no free track for $pin near $along um on the $edge edge"
    }
    dict set ::taken $edge $chosen 1
    set at [expr {$origin + $chosen * $step}]
    switch $edge {
        north { set location [list $at $die_height] }
        south { set location [list $at 0.0] }
        west  { set location [list 0.0 $at] }
        east  { set location [list $die_width $at] }
    }
    set across [expr {$edge in {north south} ? 0.024 : $::pin_depth}]
    set deep   [expr {$edge in {north south} ? $::pin_depth : 0.024}]
    place_pin -pin_name $pin -layer [dict get $::edge_layer $edge] -location $location \
        -pin_size [list $across $deep] -force_to_die_boundary
}

# Spreads the pins evenly from one coordinate to the other along the edge
proc spread_on_edge {pins edge from to} {
    set step [expr {($to - $from) / double([llength $pins])}]
    set along [expr {$from + $step / 2.0}]
    foreach pin $pins {
        place_on_edge $pin $edge $along
        set along [expr {$along + $step}]
    }
}

# Centre of the partition pin that the port's net reaches, along the edge;
# empty where the net reaches no partition
proc partition_pin_along {port edge} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            if {$edge in {north south}} {
                return [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
            return [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

# =============================================================================
# Read stream, west edge
# =============================================================================

# Each bit faces the front end's pin of the same name. s_axis_tready comes
# from the front end through the top's enable gate, and faces its pin too.
# The unused bits 191 to 184 follow above the highest pin.
set frontend [find_macro u_frontend]
set read_pins [concat s_axis_tvalid s_axis_tready [bus_bits s_axis_tdata 184] \
                   [bus_bits s_axis_tdest 2] s_axis_tlast]
set highest 0.0
foreach pin $read_pins {
    set box [[$frontend findITerm $pin] getBBox]
    set y   [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_on_edge $pin west $y
    set highest [expr {max($highest, $y)}]
}
foreach pin [lrange [bus_bits s_axis_tdata 192] 184 end] {
    set highest [expr {$highest + 1.44}]
    place_on_edge $pin west $highest
}

# =============================================================================
# Output stream, east edge
# =============================================================================

# The gather and the output slice fill the east channel, so the stream is
# spread over its full height with the handshake in the middle
set output_pins [concat [bus_bits m_axis_tdata 64] m_axis_tvalid m_axis_tready \
                     [bus_bits m_axis_tid 2] m_axis_tlast \
                     [lrange [bus_bits m_axis_tdata 128] 64 end]]
spread_on_edge $output_pins east 12.0 [expr {$die_height - 12.0}]

# =============================================================================
# Clock, reset and register port, north edge
# =============================================================================

set centre [expr {$die_width / 2.0}]

place_on_edge clk   north $centre
place_on_edge rst_n north [expr {$centre + 1.0}]

# The register port lies west of the clock, over lane 1, so that the bridge
# and the register file in the north channel stand between it and the front
# end's configuration pins
set register_pins [concat reg_clk reg_rst_n reg_req reg_ack reg_write \
                       [bus_bits reg_addr 8] [bus_bits reg_wdata 32] [bus_bits reg_rdata 32]]
spread_on_edge $register_pins north [expr {$centre - 100.0}] [expr {$centre - 10.0}]

# =============================================================================
# Test port, south edge
# =============================================================================

# Scan bits of a partition face its scan pins. The top's own chains start and
# end at the south-east corner, beside the gather, which holds most of the
# top's flip-flops.
set own_chain_pins {}
foreach name {scan_in scan_out} {
    foreach pin [bus_bits $name 24] {
        set along [partition_pin_along $pin south]
        if {$along eq ""} {
            lappend own_chain_pins $pin
        } else {
            place_on_edge $pin south $along
        }
    }
}
spread_on_edge $own_chain_pins south [expr {$die_width - 20.0}] [expr {$die_width - 4.0}]

place_on_edge test_mode south [expr {$centre - 1.0}]
place_on_edge scan_en   south [expr {$centre + 1.0}]
