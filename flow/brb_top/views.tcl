# -----------------------------------------------------------------------------
# views.tcl  LEF and one-corner Liberty view of the routed top
# -----------------------------------------------------------------------------

# One corner a session, with the partitions' views of that corner alone, so
# that the fast view keeps the fast clock-to-output
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set out    $::env(VIEW_DIR)

foreach name {VIEW_DB VIEW_SPEF VIEW_SDC} {
    if {![file readable $::env($name)]} {
        puts "views: ERROR $name $::env($name) is missing"
        exit 1
    }
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# The model counts the inputs' driving cell into every arc, so the view is
# written from a copy of the constraints without the driving cells
file mkdir $out
set source [open $::env(VIEW_SDC)]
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
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
