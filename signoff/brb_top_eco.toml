# -----------------------------------------------------------------------------
# brb_top_eco.toml  Sign-off configuration of the top level's ECO
# -----------------------------------------------------------------------------

include = ["signoff/brb_top.limits.toml", "signoff/brb_top.bumps.toml", "signoff/brb_top.common.toml"]
design  = "build/brb_top_eco/src/design.json"

[files]
synth = "build/brb_top_eco/synth/netlist.v"
def   = "build/brb_top_eco/results/asap7/brb_top/base/6_final.def"
gds   = "build/brb_top_eco/results/asap7/brb_top/base/6_final.gds"

[vars]
lane_views     = "build/brb_lane/views"
frontend_views = "build/brb_frontend/views"
lane_gds       = "build/brb_lane/results/asap7/brb_lane/base/6_final.gds"
frontend_gds   = "build/brb_frontend/results/asap7/brb_frontend/base/6_final.gds"

[frozen]
start  = "build/brb_top/results/asap7/brb_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_file.frame_count*"]
reason = "the 32 flip-flops of the four framing error counts are new, and join leaf nets of the released clock tree"

# Targets of the ECO, from the patch's synthesized size. Synthesis of the
# patched RTL changes the fan-in cones of 64 flip-flop inputs: 32 new
# flip-flops and the 32 bits of the bridge's read register, 319 gates and 32
# flip-flops in all. In the released top, repair and the clock tree took the
# 9,284 synthesized cells to 15,522 routed ones, 1.67 times, so the ECO may add
# 1.67 x 351 = 587 cells. No cell of the start may move. The patch touches 539
# nets: the 351 that its cells drive, the 152 that they read, the 32 that the
# read register's inputs leave and at most 4 clock leaves. Repair's buffers and
# the neighbours that the router moves aside may double that, to 1,078.
[[goal]]
figure = "cells_added"
max    = 587

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1078
