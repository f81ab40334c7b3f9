# -----------------------------------------------------------------------------
# wire_rc.tcl  Wire estimates of the top's own routing layers
# -----------------------------------------------------------------------------

# The top's signals run horizontally on M4 and M6 in the channels, and
# vertically on M7 where they cross a partition. A crossing has no rows under
# it for repeaters, so the estimate before routing takes M4 across and M7 up
# and down, in place of the platform's mean of all layers, which puts 2.6
# times M7's resistance on a 270 um crossing.
set_wire_rc -signal -layers {M4 M7}

# Where the router can estimate from the extraction rules, the top takes those
# estimates instead. The tree and the partitions' branches are balanced on
# them, and the layer values above then missed the extracted clock by 5 to 10%.
if {[info exists ::env(ESTIMATE_TCL)] && $::env(ESTIMATE_TCL) ne ""} {
    source $::env(ESTIMATE_TCL)
}
