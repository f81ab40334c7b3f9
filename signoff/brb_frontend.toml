# -----------------------------------------------------------------------------
# brb_frontend.toml  Sign-off configuration of the front-end partition
# -----------------------------------------------------------------------------

include = "signoff/brb_frontend.limits.toml"
design  = "designs/brb_frontend.json"

[files]
synth = "build/brb_frontend/results/asap7/brb_frontend/base/1_2_yosys.v"
def   = "build/brb_frontend/results/asap7/brb_frontend/base/6_final.def"
gds   = "build/brb_frontend/results/asap7/brb_frontend/base/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The rest of the design, simulated around this level by the top's bench
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# =============================================================================
# Scan
# =============================================================================

# Compared with scan_en low. The RTL ties the scan outputs low, and the chains
# drive them in the layout.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flip-flops are swapped to scan flip-flops after the floorplan and stitched into four chains after a first global placement"

# =============================================================================
# Extra bench
# =============================================================================

# The bench's two runs of a framing error accepted behind a lane that cannot
# take its beat. The bench already has the twelve runs that sign-off allows,
# so these count for coverage and the mutants here, and make frame-behind
# runs them on their own.
[[extra_bench]]
top       = "brb_tb"
files     = ["rtl/brb_sync.sv", "rtl/brb_reset_sync.sv", "rtl/brb_sram_256x128.sv",
             "rtl/brb_lane.sv", "rtl/brb_lane_blend.sv", "rtl/brb_lane_blend_ctrl.sv",
             "rtl/brb_lane_div_step.sv", "rtl/brb_lane_divider.sv", "rtl/brb_lane_fill.sv",
             "rtl/brb_lane_fill_ctrl.sv", "rtl/brb_lane_input.sv", "rtl/brb_lane_land.sv",
             "rtl/brb_lane_mean.sv", "rtl/brb_lane_memory.sv", "rtl/brb_lane_output.sv",
             "rtl/brb_lane_phase.sv", "rtl/brb_lane_pull_sum.sv", "rtl/brb_lane_pull_upper.sv",
             "rtl/brb_top.sv", "rtl/brb_top_gather.sv", "rtl/brb_top_gather_lane.sv",
             "rtl/brb_top_output_slice.sv", "rtl/brb_top_reg_bridge.sv", "rtl/brb_top_reg_file.sv",
             "rtl/brb_top_reset.sv", "tb/brb_tb.sv"]
plusargs  = ["+case=frame_behind +frame_behind=early", "+case=frame_behind +frame_behind=late"]
timescale = "1ns/1ps"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/brb_frontend.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brb_frontend.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/brb_frontend.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# Test ports and anything not named below: 40% of the period in every mode,
# inputs changing from 5% of it and outputs holding for 3% less (the hops'
# 50 ps and 30 ps at 1,000 ps)
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift", "capture"]
input_pct  = [5.0, 40.0]
output_pct = [3.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# Chain ports: the tester takes 40% at the chip's pins and the top's wires 35%,
# so the chains' first and last flip-flops keep 25% (budgets, section 4.5)
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift", "capture"]
input_pct  = [5.0, 75.0]
output_pct = [3.0, 75.0]

# Read stream: the agent's 650 ps plus the top's share of the window, 48.9 ps
# at 1,000 ps for its port buffers and wire (budgets, section 4)
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.698]
output_ns = [0.0, 0.698]

# Partition ports: 150 ps kept inside on each side of a hop, less the setup
# uncertainty, inputs that change from 50 ps and outputs that may change 30 ps
# early (budgets, section 4)
[[timing.port]]
name      = ["dispatch_*", "cfg_*", "status_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.05, 0.820]
output_ns = [0.03, 0.820]
