# -----------------------------------------------------------------------------
# brb_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/brb_top.limits.toml"
design  = "design.json"

[files]
synth = "build/brb_top/results/asap7/brb_top/base/1_2_yosys.v"
def   = "build/brb_top/results/asap7/brb_top/base/6_final.def"
gds   = "build/brb_top/results/asap7/brb_top/base/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[power]
workload = "case=workload,figures"
