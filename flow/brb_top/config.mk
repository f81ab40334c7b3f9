# -----------------------------------------------------------------------------
# config.mk  Layout flow settings of the top level
# -----------------------------------------------------------------------------

TOP_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW)/../..)

include $(PROJECT_DIR)/flow/common/kit.mk

# The reset synchronizers and the stream enables clear asynchronously, so the
# top may use the flip-flop with asynchronous set and reset. It has no scan
# twin, and those flip-flops stay out of the chains.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFL* DHL* DLL*

# =============================================================================
# Design
# =============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = brb_top
export DESIGN_NICKNAME = brb_top

# The top's own logic. The partitions are hardened blocks, known here only by
# their views.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, brb_pkg.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/brb_top*.sv) \
                       $(addprefix $(PROJECT_DIR)/rtl/, \
                         brb_sync.sv brb_reset_sync.sv brb_clock_gate.sv)

export SDC_FILE      = $(PROJECT_DIR)/constraints/brb_top.sdc

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/netlist.v

# Views of the front end and the lane, a LEF and a Liberty file a corner. A %
# in the folder stands for the partition's name, so that the routed
# partitions' views come from their own build folders (BUILD/%/views). Until
# the partition flows write them, the stand-ins in the top's build folder take
# their place.
PARTITION_VIEWS ?= $(WORK_HOME)/standin

partition_view = $(subst %,$1,$(PARTITION_VIEWS))/$1$2

export ADDITIONAL_LEFS = $(call partition_view,brb_frontend,.lef) \
                         $(call partition_view,brb_lane,.lef)
export ADDITIONAL_LIBS = $(call partition_view,brb_frontend,_slow.lib) \
                         $(call partition_view,brb_lane,_slow.lib)

# Final results of the routed partitions, whose GDS is merged into the top's
# at the end; % as above
PARTITION_RESULTS ?= $(PROJECT_DIR)/build/%/results/asap7/%/base

# The flow's own merge adds the shapes of a cell that several files hold, and
# every partition's GDS repeats the kit's cells, so the partitions join the
# top's GDS afterwards (merge_gds.py). The kit's memories have no layout.
export GDS_ALLOW_EMPTY = (fake.*|brb_lane|brb_frontend)

# =============================================================================
# Corners
# =============================================================================

# Repair sees SS and FF together, each with the partitions' views of that
# corner, so that hold at FF is mended with the setup at SS in view
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(call partition_view,brb_frontend,_slow.lib) \
                           $(call partition_view,brb_lane,_slow.lib)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(call partition_view,brb_frontend,_fast.lib) \
                           $(call partition_view,brb_lane,_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call partition_view,brb_frontend,_typical.lib) \
                           $(call partition_view,brb_lane,_typical.lib)

# =============================================================================
# Floorplan
# =============================================================================

# A 2:1 die of 613.44 x 306.72 um. The partitions, 285.12 um tall, leave south
# and north channels of 10.80 um. Across, a west channel of 6.048 um, the front
# end of 28.674 um, four lanes of 139.59 um, gaps of 2.43 to 2.54 um
# (partitions start on the 0.432 um grid) and an east channel of 10.314 um fill
# the width.
export DIE_AREA  = 0 0 613.44 306.72
export CORE_AREA = 0 0 613.44 306.72

export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS     = $(TOP_FLOW)/pins.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl

# Rows keep 1.08 um above and below every partition and 1.35 um beside it, so
# that no row is left in the gaps between partitions, which are up to 2.54 um
# wide. The macro placer's own halo would reserve most of each channel beside
# the fixed partitions, so it has none.
export MACRO_ROWS_HALO_X = 1.35
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 0 0

# Both stages of each synchronizer stay plain flip-flops
export SCAN_EXCLUDE = u_reg_bridge.u_done_sync.* u_reg_bridge.u_request_sync.* \
                     u_reg_bridge.u_port_sync.* u_reg_bridge.u_core_sync.*

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL     = $(TOP_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL             = $(PROJECT_DIR)/flow/common/global_place_post.tcl
export PORT_PLACEMENT_TCL                = $(TOP_FLOW)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL             = $(PROJECT_DIR)/flow/common/detail_place_post.tcl

# Spare-cell clusters within 18.5 um of every part of the channels' rows
export SPARE_RADIUS = 18.5

export PRE_GLOBAL_PLACE_TCL              = $(TOP_FLOW)/wire_rc.tcl
export PRE_RESIZE_TCL                    = $(TOP_FLOW)/wire_rc.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(TOP_FLOW)/wire_rc.tcl

# =============================================================================
# Clock tree
# =============================================================================

export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the flow's own repair after the tree is skipped. The
# tree is built for the top's flip-flops alone, and the hook after it gives the
# partitions their own branches, reads the constraints again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(SDC_FILE)
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock_tree.tcl

# Release 1.5's top had a flip-flop 108.8 um from its leaf buffer, with 62.8 ps
# of clock slew at TT against sign-off's 60 ps, so leaf clusters are bounded
# to 30 um as in the partitions. The tree's nets keep the least width, since
# sign-off's extraction reads a wider rule at the least width.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_skew 40 \
                  -sink_clustering_max_diameter 30 -apply_ndr none

# Routing left 0.7 ps of hold at FF and -3.9 ps of setup at SS with margins
# of 10 and 5 ps, and a scan output's long wire 321.6 ps of slew against 320
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# =============================================================================
# Routing
# =============================================================================

export DETAILED_ROUTE_END_ITERATION = 64
export PRE_GLOBAL_ROUTE_TCL         = $(TOP_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL        = $(TOP_FLOW)/global_route_post.tcl

# ASAP7 has no antenna rules
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# =============================================================================
# Final report
# =============================================================================

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/supply_rc.tcl
