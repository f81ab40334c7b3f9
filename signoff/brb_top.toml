# -----------------------------------------------------------------------------
# brb_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/brb_top.limits.toml"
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

# Hardened partitions, by the views and GDS of their own routed builds. The
# early run on the top placed with the stand-ins takes
# -D lane_views=build/brb_top/standin -D frontend_views=build/brb_top/standin.
[[macro]]
name = "brb_lane"
lef  = "$lane_views/brb_lane.lef"
gds  = "$lane_gds"
lib  = { slow = "$lane_views/brb_lane_slow.lib", fast = "$lane_views/brb_lane_fast.lib", typical = "$lane_views/brb_lane_typical.lib" }

[[macro]]
name = "brb_frontend"
lef  = "$frontend_views/brb_frontend.lef"
gds  = "$frontend_gds"
lib  = { slow = "$frontend_views/brb_frontend_slow.lib", fast = "$frontend_views/brb_frontend_fast.lib", typical = "$frontend_views/brb_frontend_typical.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[power]
workload = "case=workload,figures"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[184]", "s_axis_tdata[185]", "s_axis_tdata[186]", "s_axis_tdata[187]",
          "s_axis_tdata[188]", "s_axis_tdata[189]", "s_axis_tdata[190]", "s_axis_tdata[191]"]
reason = "four pixels of 46 bits fill bits 183 to 0 of the 192-bit read-stream beat, and the interface leaves bits 191 to 184 unused"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/brb_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brb_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/brb_top.sdc"]
