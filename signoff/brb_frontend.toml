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
