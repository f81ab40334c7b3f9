# -----------------------------------------------------------------------------
# brb_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = ["signoff/brb_top.limits.toml", "signoff/brb_top.bumps.toml"]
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

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has byte addresses of 32-bit registers whose two lowest bits are ignored, and no register has a writable field above bit 29"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[62]", "m_axis_tdata[63]",
          "m_axis_tdata[94]", "m_axis_tdata[95]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "each 32-bit pixel slot of the output beat carries a 30-bit color, and the interface sets bits 31 and 30 of every slot to 0"

# =============================================================================
# Scan
# =============================================================================

# Compared with scan_en low. The RTL ties the scan outputs low, and the chains
# drive them in the layout.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flip-flops are swapped to scan flip-flops after the floorplan and stitched into four chains after a first global placement, and the partitions' chains pass through the top"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request", "u_reg_bridge.done"]
reason = "the register bridge's request and done flags each pass a two-flop synchronizer into the other clock (specification, section 6.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.command_write", "u_reg_bridge.command_wdata", "u_reg_bridge.command_index"]
reason = "the command is held from before the request rises until done returns, and the clk side takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.read_hold"]
reason = "the read data is held from before done rises until the next request, and the reg_clk side takes it only on the synchronized done"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "reg_rst_n"]
to     = ["u_reset.u_core_sync.*", "u_reset.u_bridge_core_sync.*", "u_reset.u_bridge_port_sync.*"]
reason = "each reset is released through a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset.read_stream_enable", "u_reset.output_stream_enable"]
reason = "the stream enables clear at once with rst_n, which drops s_axis_tready and m_axis_tvalid without a clock, and are set again only from the synchronized reset"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["rst_n", "reg_rst_n"]
to     = ["u_reg_bridge.u_port_sync.meta", "u_reg_bridge.u_core_sync.meta"]
reason = "a reset's assertion reaches the register bridge through its reset synchronizer's asynchronous clear and passes a two-flop synchronizer into reg_clk, whose output alone clears and holds the bridge's registers, so they all take the assertion at the same edge; the release is synchronized"

[[crossing]]
scheme = "other"
modes  = ["capture", "shift"]
from   = ["rst_n", "reg_rst_n"]
reason = "in the test modes the reset synchronizers are bypassed, and the tester holds both resets steady around each capture edge, as the constraints bound them to 1 ns"

# =============================================================================
# Extra bench
# =============================================================================

# The bench's two runs of a framing error accepted behind a lane that cannot
# take its beat. The bench already has the twelve runs that sign-off allows,
# so these count for coverage and the mutants here, and make frame-behind
# runs them on their own.
[[extra_bench]]
top       = "brb_tb"
files     = ["tb/brb_tb.sv"]
plusargs  = ["+case=frame_behind +frame_behind=early", "+case=frame_behind +frame_behind=late"]
timescale = "1ns/1ps"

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
