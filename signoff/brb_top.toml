# -----------------------------------------------------------------------------
# brb_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = ["signoff/brb_top.limits.toml", "signoff/brb_top.bumps.toml", "signoff/brb_top.common.toml"]
design  = "design.json"

[files]
synth = "build/brb_top/results/asap7/brb_top/base/1_2_yosys.v"
def   = "build/brb_top/results/asap7/brb_top/base/6_final.def"
gds   = "build/brb_top/results/asap7/brb_top/base/6_final.gds"

[vars]
lane_views     = "build/brb_lane/views"
frontend_views = "build/brb_frontend/views"
lane_gds       = "build/brb_lane/results/asap7/brb_lane/base/6_final.gds"
frontend_gds   = "build/brb_frontend/results/asap7/brb_frontend/base/6_final.gds"
