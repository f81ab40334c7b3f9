# -----------------------------------------------------------------------------
# supply_rc.tcl  Resistance of the M8 and M9 supply layers
# -----------------------------------------------------------------------------

# The platform's layer values stop at M7, and the power grid analysis of the
# final report stops on a layer without resistance. These are the kit's
# extraction rules for M8 and M9 at their least width, in kohm per um.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.89e-3
