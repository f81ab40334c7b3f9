# -----------------------------------------------------------------------------
# pins.tcl  Front-end pin map
# -----------------------------------------------------------------------------

# The read stream enters along the whole west edge. The dispatch buses of
# lanes 0 and 2 leave at the south-east corner and those of lanes 1 and 3 at
# the north-east corner, towards the south and north channels. Clock, reset,
# configuration and status face the register file in the north channel, and
# the test ports the south channel.

source [file dirname [info script]]/../common/util.tcl

proc dispatch_pins {lane} {
    set low [expr {60 * $lane}]
    set pins [list "dispatch_valid\[$lane\]"]
    for {set bit $low} {$bit < $low + 60} {incr bit} {
        lappend pins "dispatch_data\[$bit\]"
    }
    lappend pins "dispatch_credit\[$lane\]"
    return $pins
}

set die    [[ord::get_db_block] getDieArea]
set width  [to_microns [$die dx]]
set height [to_microns [$die dy]]

set stream [concat \
    s_axis_tvalid s_axis_tready [bus_bits s_axis_tdest 2] s_axis_tlast \
    [bus_bits s_axis_tdata 184]]
place_pins_along $stream left [expr {0.02 * $height}] [expr {0.98 * $height}] M4

set control [concat \
    clk rst_n \
    [bus_bits cfg_focus 16] [bus_bits cfg_weight_gain 16] \
    [bus_bits cfg_radius_gain 16] [bus_bits cfg_radius_max 16] \
    [bus_bits status_frame_error 4]]
place_pins_along $control top 0.0 [expr {0.4 * $width}] M5

place_pins_along [concat [dispatch_pins 3] [dispatch_pins 1]] top \
    [expr {0.4 * $width}] $width M5

set test [concat scan_en [bus_bits scan_in 4] [bus_bits scan_out 4]]
place_pins_along $test bottom 0.0 [expr {0.2 * $width}] M5

place_pins_along [concat [dispatch_pins 2] [dispatch_pins 0]] bottom \
    [expr {0.2 * $width}] $width M5
