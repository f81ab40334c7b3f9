# -----------------------------------------------------------------------------
# report_corner.tcl  Routed timing of the top level at one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/clock_balance.tcl

# One corner a session, with the parasitics as sign-off extracts them and
# the committed constraints, so that the partitions' views of this corner
# alone are loaded
set corner $::env(REPORT_CORNER)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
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

# =============================================================================
# Clocks
# =============================================================================

report_clock_balance $corner
report_clock_skew
report_clock_latency -clock clk

# =============================================================================
# Hop minimum
# =============================================================================

# How far each partition's hop inputs change after 50 ps past its mean
# arrival, and its scan inputs after the mean arrival itself
foreach inst [partition_instances] {
    lassign [partition_arrival $inst $corner] arrival inside
    foreach {kind pins minimum} [list hop [hop_pins $inst] 50.0 scan [scan_pins $inst] 0.0] {
        set budget [expr {$arrival + $inside + $minimum}]
        set worst inf
        set worst_pin ""
        foreach pin $pins {
            set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
            if {$path eq ""} {
                continue
            }
            set margin [expr {[get_property $path arrival] - $budget}]
            if {$margin < $worst} {
                set worst $margin
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "clock_balance: %-4s %-10s %-4s inputs at least %+6.1f ps from the %.0f ps minimum (%s)" \
                  $corner $inst $kind $worst $minimum $worst_pin]
    }
}

# =============================================================================
# Paths
# =============================================================================

report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1
