# -----------------------------------------------------------------------------
# brb_chip.sdc  Chip constraints around the block's hard macro
# -----------------------------------------------------------------------------

# block_arrival(CLOCK,early|late) must be set before this file is read: the
# arrival of the clock at the block's reference register after its clock pin
# at the corner timed, in ps (Integration Notes, section 11.4).
if {[llength [array names block_arrival]] != 4} {
    error "brb_chip.sdc: set block_arrival of clk and reg_clk, early and late, first"
}

# The core clock's period in ps, that of the grade whose views are timed:
# 1,000 ps by default, as in the block's own constraints, which CORE_PERIOD_PS
# overrides.
set core_period 1000.0
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk reg_clk}]

# The view's clock-to-output and combinational arcs are nominal, and its
# setup and hold arcs already hold the block's own derates, so the chip
# derates the block's delays like those of its own cells and none of its
# checks
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Mode
# =============================================================================

# Functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Port electrical
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# =============================================================================
# Interfaces
# =============================================================================

# The agent, the compositor and the host are clocked one reference arrival
# after the block's clock pins, so that arrival is added to every input delay
# and taken from every output delay. Maximum delays take the late arrival and
# minimum delays the early one.
proc block_input {clock budget ports} {
    upvar #0 block_arrival arrival
    set_input_delay -clock $clock -max [expr {$budget + $arrival($clock,late)}] $ports
    set_input_delay -clock $clock -min [expr {$arrival($clock,early)}] $ports
}
proc block_output {clock budget ports} {
    upvar #0 block_arrival arrival
    set_output_delay -clock $clock -max [expr {$budget - $arrival($clock,early)}] $ports
    set_output_delay -clock $clock -min [expr {-$arrival($clock,late)}] $ports
}

# Read stream
block_input  clk 650.0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast}]
block_output clk 650.0 [get_ports s_axis_tready]

# Output stream
block_input  clk 450.0 [get_ports m_axis_tready]
block_output clk 450.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tid[*] m_axis_tlast}]

# Register port
block_input  reg_clk 2000.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
block_output reg_clk 2000.0 [get_ports {reg_ack reg_rdata[*]}]

# Test port, 40% of the core clock's period. Chains 0 to 22 are on clk and
# chain 23 on reg_clk.
set test_inputs  [get_ports {test_mode scan_en}]
set test_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend test_inputs  [get_ports "scan_in\[$chain\]"]
    lappend test_outputs [get_ports "scan_out\[$chain\]"]
}
set test_budget [expr {0.4 * $core_period}]
block_input  clk     $test_budget $test_inputs
block_output clk     $test_budget $test_outputs
block_input  reg_clk 2000.0 [get_ports {scan_in[23]}]
block_output reg_clk 2000.0 [get_ports {scan_out[23]}]

# =============================================================================
# Resets
# =============================================================================

# Asynchronous, each bounded to one core period from the pin, with no hold
# relation
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
