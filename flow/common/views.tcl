# -----------------------------------------------------------------------------
# views.tcl  LEF and one-corner Liberty view of a routed partition
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, every corner's view takes the
# slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set out    $::env(VIEW_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The model counts the clock port's driving cell into every arc, so the view
# is written from a copy of the constraints without the driving cells
file mkdir $out
set source [open $::env(LEVEL_SDC_FILE)]
set sdc    [open $out/${design}_views.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match {*set_driving_cell*} $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc

set ::clock_tree_built 1
read_sdc $out/${design}_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
