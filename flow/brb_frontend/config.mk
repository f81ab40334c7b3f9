# -----------------------------------------------------------------------------
# config.mk  Layout flow settings of the front-end partition
# -----------------------------------------------------------------------------

FRONTEND_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(FRONTEND_FLOW)/../..)

include $(PROJECT_DIR)/flow/common/kit.mk

# =============================================================================
# Design
# =============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = brb_frontend
export DESIGN_NICKNAME = brb_frontend

export VERILOG_FILES = $(PROJECT_DIR)/rtl/brb_pkg.sv \
                       $(wildcard $(PROJECT_DIR)/rtl/brb_frontend*.sv) \
                       $(addprefix $(PROJECT_DIR)/rtl/, \
                         brb_regfile_128x64.sv brb_clock_gate.sv)
export SDC_FILE      = $(PROJECT_DIR)/constraints/brb_frontend.sdc

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/netlist.v

export ADDITIONAL_LEFS += $(KIT_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The kit's register file has no layout
export GDS_ALLOW_EMPTY = fake.*

# =============================================================================
# Floorplan
# =============================================================================

# Core of 27.594 x 284.04 um, which the frozen RTL's synthesized cells and the
# four register files' outlines (4,073 um2) fill to 52%, at the lanes' height
export DIE_AREA  = 0 0 28.674 285.12
export CORE_AREA = 0.54 0.54 28.134 284.58

export MACRO_PLACEMENT_TCL = $(FRONTEND_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL  = $(FRONTEND_FLOW)/floorplan.tcl
export IO_CONSTRAINTS      = $(FRONTEND_FLOW)/pins.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/common/pdn.tcl

# Rows stop 2.16 um beside and 1.08 um above and below each register file
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_DIR)/flow/common/global_place_post.tcl
export PORT_PLACEMENT_TCL            = $(PROJECT_DIR)/flow/common/port_registers.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_DIR)/flow/common/detail_place_post.tcl
export KEEP_PORT_NETS                = 1

# The read stream's hold at FF needs a pass that may spend setup margin
export POST_GLOBAL_ROUTE_TCL         = $(PROJECT_DIR)/flow/common/global_route_post.tcl

# Spare-cell clusters within 18.5 um of every part of the rows
export SPARE_RADIUS = 18.5

# =============================================================================
# Clock tree, routing and GDS
# =============================================================================

include $(PROJECT_DIR)/flow/common/back_end.mk
