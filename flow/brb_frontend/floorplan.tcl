# -----------------------------------------------------------------------------
# floorplan.tcl  Front-end steps after the floorplan is initialized
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/scan_swap.tcl
