# -----------------------------------------------------------------------------
# power_estimate.tcl  Power of a placed level from a gate-level workload
# -----------------------------------------------------------------------------

# Typical corner alone, as the sign-off power check takes it
foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(POWER_DB)

# The stage's constraints name the slow library of their driving cells, which
# is not loaded here; the cell is then taken from the typical one
set source [open $::env(POWER_SDC)]
set sdc_copy $::env(POWER_OUT)/typical.sdc
set copy [open $sdc_copy w]
foreach line [split [read $source] "\n"] {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    puts $copy $line
}
close $source
close $copy
read_sdc $sdc_copy

# A stage after the tree has its clocks propagated
if {$::env(POWER_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

# Wires estimated from placement, as the layout's own settings give them
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The dump holds the level's nets, so each net's signal goes to its pins
read_vcd -scope $::env(POWER_SCOPE) -nets $::env(POWER_VCD)

report_power -digits 6 > $::env(POWER_OUT)/groups.txt
report_power -digits 6 -format json > $::env(POWER_OUT)/groups.json
report_power -digits 6 -format json -instances [get_cells *] > $::env(POWER_OUT)/instances.json
puts "power_estimate: wrote $::env(POWER_OUT)"
