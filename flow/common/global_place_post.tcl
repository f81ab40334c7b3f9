# -----------------------------------------------------------------------------
# global_place_post.tcl  Port cells and spare cells after global placement
# -----------------------------------------------------------------------------

source $::env(PORT_PLACEMENT_TCL)
source [file dirname [info script]]/spare_cells.tcl
