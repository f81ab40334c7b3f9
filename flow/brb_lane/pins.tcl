# -----------------------------------------------------------------------------
# pins.tcl  Lane pin map on the south edge
# -----------------------------------------------------------------------------

# Inputs lie below the west logic channel and outputs below the east one, each
# group in data-flow order from west to east. Lanes 1 and 3 are mirrored about
# the x axis, which moves the pins to the north edge and keeps their order, so
# one pin map serves all four lanes.

source [file dirname [info script]]/geometry.tcl

set inputs [concat \
    scan_en [bus_bits scan_in 4] \
    rst_n [bus_bits cfg_fill_color 30] \
    in_valid [bus_bits in_data 60] \
    out_credit \
    clk]

set outputs [concat \
    in_credit \
    out_valid [bus_bits out_data 30] out_last \
    status_busy \
    [bus_bits scan_out 4]]

place_pins_along $inputs  bottom {*}$channel_west M5
place_pins_along $outputs bottom {*}$channel_east M5
