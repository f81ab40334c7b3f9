# -----------------------------------------------------------------------------
# brb_frontend.sdc  Front-end partition constraints
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Sign-off sets SIGNOFF_MODE to func, shift or capture. The layout flow runs
# without it and gets the func clock with scan_en left free, so
# that the shift paths are repaired for hold together with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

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
# Clock
# =============================================================================

if {$mode in {shift capture}} {
    set period 10000.0
} else {
    set period $core_period
}
set setup_uncertainty 30.0
set hold_uncertainty  8.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# =============================================================================
# Modes
# =============================================================================

if {$mode eq "func"} {
    # Functional operation, clock gates under their own enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Scan shift, every clock gate open and every chain shifting
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
    # Scan capture, flip-flops load their functional data
    set_case_analysis 0 [get_ports scan_en]
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The row memories have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Port drivers and loads
# =============================================================================

# A top-level repeater drives each input, and each output sees about 20 um of
# wire (4 fF) and the input of the first top-level repeater (1 fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# A cycle between two partitions is the launch side in the sender (150 ps),
# the top-level hop and the capture side in the receiver (150 ps), less the
# setup uncertainty. Each partition therefore sees the other side and the hop
# as an external delay of period - 150 - 30 ps, from the mean clock arrival at
# its registers.
set outside_max [expr {$period - 150.0 - $setup_uncertainty}]
set outside_min 0.0
set outside     [at_mean_arrival clk]

# The 5% derates on about 200 ps of insertion delay open a gap of up to 40 ps
# at FF between the mean arrival and a port register, which neither side can
# cover with delay inside its 150 ps at SS. Inputs from another partition
# therefore change no earlier than 50 ps after the mean arrival, and outputs
# to another partition may change as early as 30 ps before it. The top
# provides the sum on every hop.
set hop_min     50.0
set hop_min_out 30.0

# Read stream. The agent's 650 ps at the chip's pins count in ps and do not
# follow the period. The window that remains, less the setup uncertainty, is
# split between the top's port buffer and west channel and the front end in
# the ratio that the layouts are built to, 35 to 194 ps at 909 ps. At the
# grade's 1,000 ps the top keeps 48.9 ps and the front end sees 698.9 ps
# outside. In the test modes the stream keeps the same 300 ps as a share of
# the 10 ns test period.
set agent_delay   650.0
set stream_window [expr {$period - $agent_delay - $setup_uncertainty}]
if {$mode in {shift capture}} {
    set stream_max [expr {$period - 270.0 - $setup_uncertainty}]
} else {
    set stream_max [expr {$agent_delay + $stream_window * 35.0 / 229.0}]
}
set stream_in  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast}]
set stream_out [get_ports s_axis_tready]
set_input_delay  {*}$outside -max $stream_max  $stream_in
set_input_delay  {*}$outside -min $outside_min $stream_in
set_output_delay {*}$outside -max $stream_max  $stream_out
set_output_delay {*}$outside -min $outside_min $stream_out

# Dispatch buses and their credits
set dispatch_out [get_ports {dispatch_valid[*] dispatch_data[*]}]
set dispatch_in  [get_ports {dispatch_credit[*]}]
set_output_delay {*}$outside -max $outside_max $dispatch_out
set_output_delay {*}$outside -min $hop_min_out $dispatch_out
set_input_delay  {*}$outside -max $outside_max $dispatch_in
set_input_delay  {*}$outside -min $hop_min     $dispatch_in

# Reset, configuration and status
set control_in  [get_ports {rst_n cfg_focus[*] cfg_weight_gain[*] cfg_radius_gain[*] cfg_radius_max[*]}]
set control_out [get_ports {status_frame_error[*]}]
set_input_delay  {*}$outside -max $outside_max $control_in
set_input_delay  {*}$outside -min $hop_min     $control_in
set_output_delay {*}$outside -max $outside_max $control_out
set_output_delay {*}$outside -min $hop_min_out $control_out

# The chain ports carry data only in the shift mode. The tester takes 40% of
# the period at the chip's pins and the top's wires to the farthest lane 35%,
# so each partition keeps the last 25%. The same shares hold in every mode.
# scan_en is constant in every mode and keeps the tester's 40%.
set chain_max  [expr {0.75 * $period}]
set enable_max [expr {0.4 * $period}]
set chain_in   [get_ports {scan_in[*]}]
set chain_out  [get_ports {scan_out[*]}]
set enable_in  [get_ports scan_en]
set_input_delay  {*}$outside -max $chain_max   $chain_in
set_input_delay  {*}$outside -min $outside_min $chain_in
set_output_delay {*}$outside -max $chain_max   $chain_out
set_output_delay {*}$outside -min $outside_min $chain_out
set_input_delay  {*}$outside -max $enable_max  $enable_in
set_input_delay  {*}$outside -min $outside_min $enable_in
