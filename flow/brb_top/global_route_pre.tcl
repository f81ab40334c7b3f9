# -----------------------------------------------------------------------------
# global_route_pre.tcl  Slew margin of the repair after global routing
# -----------------------------------------------------------------------------

# Sign-off's extraction found 338 ps of slew, against 320, on an INVx1 that
# drives 90 um of M4 along the north channel, where the flow's own estimate
# had kept it under the 20% margin. The repair after global routing therefore
# works to a margin of 40%, while placement keeps its 20%, so that only the
# nets with long wires change.
set ::env(SLEW_MARGIN) 40
