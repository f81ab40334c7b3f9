# -----------------------------------------------------------------------------
# back_end.mk  Clock tree, routing and GDS settings of a partition
# -----------------------------------------------------------------------------

BACK_END_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# =============================================================================
# Corners
# =============================================================================

# Repair sees SS and FF together, so that hold at FF is mended with the setup
# at SS in view. The macros have a typical view only, which both corners take.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner serves only the views and reports
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's clock wire estimate is 51 ohm/um, more than twice that of M5,
# where the tree is routed
export LAYER_PARASITICS_FILE = $(BACK_END_DIR)/wire_rc.tcl

# =============================================================================
# Clock tree
# =============================================================================

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built. The flow's own repair after the tree is therefore
# skipped, and the hook reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(SDC_FILE)
export PRE_CTS_TCL            = $(BACK_END_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(BACK_END_DIR)/clock_tree_post.tcl

# Skew is bounded to keep the port registers within 30 ps of the mean. SLVT
# buffers cut the insertion delay at SS from 385 ps (RVT) and 310 ps (LVT) to
# 250 ps in the lane, and with it the derated clock paths that the input port
# registers lose to hold at FF. A lane's leaf cluster once took in a
# flip-flop 47 um from its buffer, whose clock pin then read 61.5 ps of slew
# at TT against sign-off's 60 ps while the tree's own estimate was 37 ps, so
# no leaf cluster spans more than 30 um. The tree is built of BUFx12f and
# BUFx16f: BUFx12, which made 217 of the lane's 243 tree buffers, takes 31 ps
# at SS into 23 fF where BUFx12f takes 25 ps, for 1.1 fF more at its input.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_skew 20 \
                  -sink_clustering_max_diameter 30

# Hold inside a partition reads up to 6 ps worse in flat timing than alone.
# Routing took up to 17 ps of setup from the estimates after global routing
# in the front end, and 9 ps of hold in the lane.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 15

# =============================================================================
# Routing
# =============================================================================

export DETAILED_ROUTE_END_ITERATION = 64

# ASAP7 has no antenna rules
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
