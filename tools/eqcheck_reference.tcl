# -----------------------------------------------------------------------------
# eqcheck_reference.tcl  RTL reference and job files for eqcheck
# -----------------------------------------------------------------------------

# Runs in gatesyn inside the flow's make environment, like synth.tcl
set top    $::env(DESIGN_NAME)
set dir    $::env(EQCHECK_DIR)
set stages [file normalize [file dirname $::env(SYNTH_NETLIST_FILES)]/stages]

file mkdir $dir/in

# =============================================================================
# Reference
# =============================================================================

read_liberty {*}$::env(LIB_FILES)
read_rtl -top $top -ignore_assertions {*}$::env(VERILOG_FILES)

# The RTL ties the scan outputs low and the stitched netlist drives them from
# the chains, so neither side keeps them
remove_ports scan_out

write_reference -findings $dir/in/ref.found $dir/in/ref.v

# Where the reference holds an x (a read past the end of an array), the
# netlist may give any value
set golden_x free
set findings [open $dir/in/ref.found]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings

# =============================================================================
# Jobs
# =============================================================================

# The proof has two steps that meet at the synthesized netlist. The first
# follows the stages of synthesis with free registers (mode replace), because
# synthesis drops register bits that nothing reads, and starts from three
# clocks of reset, which rst_n needs through its port register. The second
# pairs the registers of the two netlists one to one with the scan enable off.
# Its control rule is off because each chain gives its flip-flops a reader on
# SI that the synthesized netlist lacks.
set libraries [lmap lib $::env(LIB_FILES) { format "'%s'" $lib }]

proc write_job {file golden candidate settings} {
    upvar #0 top top libraries libraries
    set job [open $file w]
    puts $job "input_paths:"
    puts $job "  - \['in/$golden', 'in/ref.v.boxes'\]"
    puts $job "  - \['in/$candidate', 'in/ref.v.boxes'\]"
    puts $job "verilog_design1_top: '$top'"
    puts $job "verilog_design2_top: '$top'"
    puts $job "liberty_files: \[[join $libraries {, }]\]"
    puts $job "clock: \['clk'\]"
    foreach setting $settings {
        puts $job $setting
    }
    puts $job "threads: $::env(NUM_CORES)"
    puts $job "budget_wall_s: 600"
    close $job
}

write_job $dir/rtl.yaml ref.v synthesized.v [list \
    "coarse_cells: true" \
    "golden_x: $golden_x" \
    "mode: replace" \
    "reset: {rst_n: 0}" \
    "reset_cycles: 3" \
    "hints: \['$stages'\]" \
    "report_json: 'rtl.json'"]

write_job $dir/layout.yaml synthesized.v placed.v [list \
    "constants: {scan_en: 0}" \
    "control_rule: off" \
    "report_json: 'layout.json'"]
