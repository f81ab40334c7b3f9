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
views = "build/brb_top/standin"

# Hardened partitions; their views are the flow's budget stand-ins until the
# partitions are routed
[[macro]]
name = "brb_lane"
lef  = "$views/brb_lane.lef"
lib  = { slow = "$views/brb_lane.lib", fast = "$views/brb_lane.lib", typical = "$views/brb_lane.lib" }

[[macro]]
name = "brb_frontend"
lef  = "$views/brb_frontend.lef"
lib  = { slow = "$views/brb_frontend.lib", fast = "$views/brb_frontend.lib", typical = "$views/brb_frontend.lib" }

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
