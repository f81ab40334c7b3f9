# -----------------------------------------------------------------------------
# report_timing.tcl  Setup summary and worst paths of a placed stage
# -----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db  $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -group_path_count 4 -fields {fanout cap slew} -digits 1
