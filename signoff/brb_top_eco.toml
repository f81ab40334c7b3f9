# -----------------------------------------------------------------------------
# brb_top_eco.toml  Sign-off configuration of the top level's ECO
# -----------------------------------------------------------------------------

include = ["signoff/brb_top.limits.toml", "signoff/brb_top.bumps.toml", "signoff/brb_top.common.toml"]

# Release 1.3's top with the error mask patched in after the framing error
# counts, and the bench with its runs; make writes the copy (eco-sources)
design  = "build/brb_top_eco/src/design.json"

[files]
synth = "build/brb_top_eco/results/asap7/brb_top/base/1_2_yosys.v"
def   = "build/brb_top_eco/results/asap7/brb_top/base/6_final.def"
gds   = "build/brb_top_eco/results/asap7/brb_top/base/6_final.gds"
