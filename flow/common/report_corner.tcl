# -----------------------------------------------------------------------------
# report_corner.tcl  Routed timing of a partition at one corner
# -----------------------------------------------------------------------------

# One corner a session, with the parasitics as sign-off extracts them, in
# the flow's mode (test ports free) and with the port delays after the tree
set corner $::env(REPORT_CORNER)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The parasitics go in ahead of the constraints, which choose the reference
# register of the port delays from the routed clock arrivals
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

puts "report_corner: corner $corner"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1
