# -----------------------------------------------------------------------------
# timing.tcl  Slow-corner timing of the placed top level
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TIMING_DB)] 3_place.sdc
source [file dirname [info script]]/wire_rc.tcl

estimate_parasitics -placement

set report $::env(TIMING_REPORT)
file mkdir [file dirname $report]

report_worst_slack -max -digits 1                                   >  $report
report_tns -digits 1                                                >> $report
report_worst_slack -min -digits 1                                   >> $report
report_checks -path_delay max -group_path_count 20 -format end      >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -digits 1                                                       >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Hops between partitions and to the gather, the worst path through each
# lane's port groups
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    foreach group {in_data* in_credit out_data* out_credit} {
        set handle [open $report a]
        puts $handle "\nHop through $lane/$group"
        close $handle
        report_checks -path_delay max -through [get_pins $lane/$group] -format end >> $report
    }
}

puts "timing: report in $report"
