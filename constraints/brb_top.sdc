# -----------------------------------------------------------------------------
# brb_top.sdc  Top-level constraints
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Sign-off sets SIGNOFF_MODE to func, shift or capture. The layout flow runs
# without it and gets the func clocks with scan_en left free, so that the
# shift paths are repaired for hold together with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set test_clocks [expr {$mode in {shift capture}}]

# The core clock's period in ps: the one setting of this level that every
# period-dependent figure below derives from. Sign-off, the views and the
# hand-off constraints take the grade's 1,000 ps. The layout flow builds at
# 909 ps as an implementation margin, and the record of the 1.1 GHz grade is
# timed there too, each by setting CORE_PERIOD_PS for its own session.
set core_period 1000.0
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}

# =============================================================================
# Clocks
# =============================================================================

if {$test_clocks} {
    set clk_period     10000.0
    set reg_clk_period 10000.0
} else {
    set clk_period     $core_period
    set reg_clk_period 5000.0
}
set setup_uncertainty 30.0
set hold_uncertainty  8.0

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk reg_clk}]

# =============================================================================
# Modes
# =============================================================================

if {$mode eq "func"} {
    # Functional operation, test logic off
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation, clock gates under their own enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Scan shift, reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift, every chain shifting and every clock gate open
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
    # Scan capture, reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
    # Scan capture, flip-flops take their functional inputs
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The layout flow keeps the synchronizers in circuit. With test_mode free,
    # the bypass muxes would join the core clock's test port to the register
    # port's outputs, a path that no mode has.
    set_case_analysis 0 [get_ports test_mode]
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories inside the partitions have a typical view only. They are loaded
# in flat timing, and hidden behind the partitions' own views otherwise.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
}

# =============================================================================
# Port electrical
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# =============================================================================
# Port groups
# =============================================================================

set read_inputs [list \
    [get_ports s_axis_tvalid] \
    [get_ports {s_axis_tdata[*]}] \
    [get_ports {s_axis_tdest[*]}] \
    [get_ports s_axis_tlast]]
set read_outputs [list [get_ports s_axis_tready]]

set output_inputs  [list [get_ports m_axis_tready]]
set output_outputs [list \
    [get_ports m_axis_tvalid] \
    [get_ports {m_axis_tdata[*]}] \
    [get_ports {m_axis_tid[*]}] \
    [get_ports m_axis_tlast]]

set register_inputs [list \
    [get_ports reg_req] \
    [get_ports reg_write] \
    [get_ports {reg_addr[*]}] \
    [get_ports {reg_wdata[*]}]]
set register_outputs [list [get_ports reg_ack] [get_ports {reg_rdata[*]}]]

# Chains 0 to 22 are on clk, and chain 23 holds the reg_clk flip-flops
set test_inputs  [list [get_ports test_mode] [get_ports scan_en]]
set test_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend test_inputs  [get_ports "scan_in\[$chain\]"]
    lappend test_outputs [get_ports "scan_out\[$chain\]"]
}
set register_chain_input  [get_ports {scan_in[23]}]
set register_chain_output [get_ports {scan_out[23]}]

# =============================================================================
# Port budgets
# =============================================================================

# Delays count from the mean clock arrival at the registers. In the test modes
# every port has 40% of the 10 ns period.
if {$test_clocks} {
    set read_delay     [expr {0.4 * $clk_period}]
    set output_delay   [expr {0.4 * $clk_period}]
    set register_delay [expr {0.4 * $reg_clk_period}]
} else {
    set read_delay     650.0
    set output_delay   450.0
    set register_delay 2000.0
}
set test_delay          [expr {0.4 * $clk_period}]
set register_test_delay [expr {0.4 * $reg_clk_period}]

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Read stream, from the agent across the die
set_input_delay  {*}$core_clock -max $read_delay $read_inputs
set_input_delay  {*}$core_clock -min 0.0         $read_inputs
set_output_delay {*}$core_clock -max $read_delay $read_outputs
set_output_delay {*}$core_clock -min 0.0         $read_outputs

# Output stream, to the compositor
set_input_delay  {*}$core_clock -max $output_delay $output_inputs
set_input_delay  {*}$core_clock -min 0.0           $output_inputs
set_output_delay {*}$core_clock -max $output_delay $output_outputs
set_output_delay {*}$core_clock -min 0.0           $output_outputs

# Register port
set_input_delay  {*}$register_clock -max $register_delay $register_inputs
set_input_delay  {*}$register_clock -min 0.0             $register_inputs
set_output_delay {*}$register_clock -max $register_delay $register_outputs
set_output_delay {*}$register_clock -min 0.0             $register_outputs

# Test port
set_input_delay  {*}$core_clock -max $test_delay $test_inputs
set_input_delay  {*}$core_clock -min 0.0         $test_inputs
set_output_delay {*}$core_clock -max $test_delay $test_outputs
set_output_delay {*}$core_clock -min 0.0         $test_outputs

# The reg_clk chain
set_input_delay  {*}$register_clock -max $register_test_delay $register_chain_input
set_input_delay  {*}$register_clock -min 0.0                  $register_chain_input
set_output_delay {*}$register_clock -max $register_test_delay $register_chain_output
set_output_delay {*}$register_clock -min 0.0                  $register_chain_output

# scan_en switches only between shift and capture, at the 10 ns test clock.
# In the layout flow, with the core clock, it keeps the whole cycle for
# its buffer tree to some 3,100 scan flip-flops and the five partitions.
if {$mode eq "flow"} {
    set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
}

# =============================================================================
# Resets
# =============================================================================

set reset_inputs [list [get_ports rst_n] [get_ports reg_rst_n]]

# rst_n and reg_rst_n are asynchronous. Each clears its synchronizers, and
# rst_n the two stream enables, at once, and their release is resynchronized,
# so their paths are only bounded, to one core period. In the test modes the synchronizers are
# bypassed and the resets reach the flip-flops' synchronous resets, and the
# tester holds them steady around each capture edge, so the same bound holds
# there too.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Asynchronous inputs, no hold relation to any clock
set_false_path -hold -from $reset_inputs

# An asserted reset drops these handshake ports at once, without a clock,
# and the host or agent sees the fall as asynchronous. A budget against the
# port's clock does not apply to it.
set_false_path -setup -from [get_ports rst_n] -to [list \
    [get_ports s_axis_tready] \
    [get_ports m_axis_tvalid] \
    [get_ports reg_ack] \
    [get_ports {reg_rdata[*]}]]
# The register-port reset drops reg_ack and clears reg_rdata in the same way
set_false_path -setup -from [get_ports reg_rst_n] -to [list \
    [get_ports reg_ack] \
    [get_ports {reg_rdata[*]}]]

# =============================================================================
# Register port crossings
# =============================================================================

# The bridge's command registers and request flag cross into clk, and the read
# data and done flag cross back into reg_clk. The command and the read data
# are held for at least two cycles of the receiving clock before they are
# sampled, and each flag passes a two-flop synchronizer, so each path is only
# bounded to one clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The same crossings have no hold relation between the two clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
