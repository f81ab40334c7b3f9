# -----------------------------------------------------------------------------
# brb_lane.toml  Sign-off configuration of the lane partition
# -----------------------------------------------------------------------------

include = "signoff/brb_lane.limits.toml"
design  = "designs/brb_lane.json"

[files]
synth = "build/brb_lane/results/asap7/brb_lane/base/1_2_yosys.v"
def   = "build/brb_lane/results/asap7/brb_lane/base/6_final.def"
gds   = "build/brb_lane/results/asap7/brb_lane/base/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
