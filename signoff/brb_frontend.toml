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
