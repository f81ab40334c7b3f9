# -----------------------------------------------------------------------------
# brb_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = ["signoff/brb_top.limits.toml", "signoff/brb_top.bumps.toml", "signoff/brb_top.common.toml"]

# The top's sources with the framing error counts of release 1.2 patched in,
# and the bench with their run; make writes the copy (top-sources)
design  = "build/brb_top/src/design.json"

[files]
synth = "build/brb_top/results/asap7/brb_top/base/1_2_yosys.v"
def   = "build/brb_top/results/asap7/brb_top/base/6_final.def"
gds   = "build/brb_top/results/asap7/brb_top/base/6_final.gds"
