# -----------------------------------------------------------------------------
# partition_latency.tcl  Mean clock arrival inside a routed partition
# -----------------------------------------------------------------------------

# The partition's view gives only its earliest and latest clock tree paths,
# and the front end's earliest is a register file, which the port budgets'
# mean leaves out. The top balances each partition by this mean instead. One
# corner a session, with the views' constraints and the final parasitics.
set corner $::env(LATENCY_CORNER)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LATENCY_DB)

set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

set mean [mean_clock_arrival clk]
set handle [open $::env(LATENCY_FILE) a]
puts $handle [format "set ::partition_latency(%s,%s) %.2f" $::env(DESIGN_NAME) $corner $mean]
close $handle
puts [format "partition_latency: %s %s %.2f ps" $::env(DESIGN_NAME) $corner $mean]
