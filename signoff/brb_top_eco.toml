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

[frozen]
start  = "build/brb_top/results/asap7/brb_top/base/6_final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_61_flop", "spare_62_flop", "spare_73_flop", "spare_74_flop",
          "spare_62_clock_gate", "spare_73_clock_gate"]
reason = "the four spare flip-flops of the error mask join the clock tree behind two spare clock gates, whose clocks join nets that drive leaf buffers of the core clock (specification, section 12.3); every cell keeps its place and master"

# Goals of a metal-only change. The gate file (eco/error_mask_gates.txt) has
# 43 gates, whose outputs are 43 new nets. Its 8 cuts keep their drivers, its
# 34 inputs from the design join at most 34 existing nets, and the tie net of
# each used spare's cluster is rerouted, at most one for each gate, so the
# change reroutes at most 43 + 8 + 34 + 43 = 128 nets. Every other net is held.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 128
