# -----------------------------------------------------------------------------
# config.mk  Layout flow settings of the lane partition
# -----------------------------------------------------------------------------

LANE_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LANE_FLOW)/../..)

include $(PROJECT_DIR)/flow/common/kit.mk

# =============================================================================
# Design
# =============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = brb_lane
export DESIGN_NICKNAME = brb_lane

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
                         brb_pkg.sv brb_lane_pkg.sv brb_lane_layout_pkg.sv) \
                       $(filter-out %_pkg.sv, $(wildcard $(PROJECT_DIR)/rtl/brb_lane*.sv)) \
                       $(addprefix $(PROJECT_DIR)/rtl/, \
                         brb_sram_256x128.sv brb_clock_gate.sv)
export SDC_FILE      = $(PROJECT_DIR)/constraints/brb_lane.sdc

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/netlist.v

export ADDITIONAL_LEFS += $(KIT_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS += $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib

# =============================================================================
# Floorplan
# =============================================================================

# Core of 138.51 x 284.04 um, which the frozen RTL's synthesized cells and the
# eleven macros' outlines (20,453 um2) fill to 52%. Every partition has this
# height, a multiple of 2.16 um with the margins, so that the pins of the
# mirrored lanes stay on the top's tracks.
export DIE_AREA  = 0 0 139.59 285.12
export CORE_AREA = 0.54 0.54 139.05 284.58

export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL  = $(LANE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS      = $(LANE_FLOW)/pins.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/common/pdn.tcl

# Rows stop 2.16 um beside and 1.08 um below each macro column, which keeps
# cells clear of the M4 pin access and the macros' edges
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_DIR)/flow/common/global_place_post.tcl
export PORT_PLACEMENT_TCL            = $(PROJECT_DIR)/flow/common/port_registers.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_DIR)/flow/common/detail_place_post.tcl
export KEEP_PORT_NETS                = 1

# Spare-cell clusters within 18.5 um of every part of the rows
export SPARE_RADIUS = 18.5

# =============================================================================
# Clock tree, routing and GDS
# =============================================================================

include $(PROJECT_DIR)/flow/common/back_end.mk
