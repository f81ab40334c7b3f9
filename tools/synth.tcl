# -----------------------------------------------------------------------------
# synth.tcl  gatesyn script for one level of the layout flow
# -----------------------------------------------------------------------------

# Runs inside the flow's make environment, so the flow's variables describe the
# design, the libraries and the output
set top     $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST_FILES)
set out     [file dirname $netlist]

file mkdir $out

# =============================================================================
# Libraries
# =============================================================================

set_thread_count $::env(NUM_CORES)

# The slow corner's cells of every Vt, then the macros, since the first
# library sets the units
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)

# Scan flip-flops come only from the swap after the floorplan
set_dont_use {SDF*}

# Cells that the flow keeps for the layout's repairs
if {[info exists ::env(SYNTH_DONT_USE_CELLS)] && $::env(SYNTH_DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE_CELLS)
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# =============================================================================
# Design rules
# =============================================================================

# Registers keep their names, polarity and count, so that the sign-off check
# of the RTL and the equivalence check pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -per_port -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# =============================================================================
# Design
# =============================================================================

read_rtl -top $top -ignore_assertions {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# =============================================================================
# Results
# =============================================================================

report_results
report_results                 > $out/results.txt
report_cell_usage              > $out/cells.txt
report_estimate -path_count 4  > $out/estimate.txt
report_checks -path_count 20   > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $netlist
