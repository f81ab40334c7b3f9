# -----------------------------------------------------------------------------
# tools.mk  Tool commands behind the make targets
# -----------------------------------------------------------------------------

SYNTH_EXE       := /usr/local/bin/gatesyn
PNR_EXE         := /usr/local/bin/laypnr
EQCHECK_EXE     := /usr/local/bin/eqcheck
SIGNOFF_SDC_DIR := /opt/signoff

TOOLS_DIR := $(CURDIR)/tools

# =============================================================================
# Flow
# =============================================================================

# The flow's make for level $1. Every stage of OpenROAD-flow-scripts runs in
# laypnr, whose database can land after the next stage has started, so each
# call goes through the stage retry.
flow_make = $(CURDIR)/scripts/stage_retry.sh $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk \
            WORK_HOME=$(CURDIR)/$(BUILD)/$1 \
            NUM_CORES=$(THREADS) \
            OPENROAD_EXE=$(PNR_EXE) \
            ESTIMATE_TCL=$(TOOLS_DIR)/estimates.tcl

# A script of OpenROAD commands on level $1 with the flow's variables, logged
# as logs/.../$2.log; further variables follow as $3
flow_run = $(call flow_make,$1) RUN_SCRIPT=$(CURDIR)/$2 \
           RUN_LOG_NAME_STEM=$(basename $(notdir $2)) $3 run

# =============================================================================
# Synthesis
# =============================================================================

# gatesyn runs in place of the flow's Yosys, inside the flow's make, so that
# it reads the same libraries, sources and constraints as the later stages
synthesize = $(call flow_make,$1) \
             YOSYS_EXE=$(SYNTH_EXE) \
             RUN_YOSYS_ARGS=$(TOOLS_DIR)/synth.tcl \
             SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
             SYNTH_EFFORT=medium \
             run-yosys

# Ports of module $1 in the sources $2, written to $3 as JSON in Yosys's layout
module_ports = $(SYNTH_EXE) ports --top $1 --threads $(THREADS) -o $3 $2

# =============================================================================
# Equivalence
# =============================================================================

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below
equivalence_dir = $(realpath $(BUILD))/$1/eqcheck

# The RTL reference, without the scan outputs that the stitched netlist adds,
# and the job files
equivalence_reference = $(call flow_make,$1) \
                    YOSYS_EXE=$(SYNTH_EXE) \
                    RUN_YOSYS_ARGS=$(TOOLS_DIR)/eqcheck_reference.tcl \
                    EQCHECK_DIR=$(call equivalence_dir,$1) \
                    run-yosys

# The netlist of stage $2 (an .odb) of level $1 as in/$3, without taps and
# scan outputs
equivalence_netlist = $(call flow_run,$1,tools/eqcheck_netlist.tcl,\
                  EQCHECK_DIR=$(call equivalence_dir,$1) EQCHECK_DB=$2 EQCHECK_NETLIST=$3 \
                  RUN_LOG_NAME_STEM=eqcheck_netlist_$(basename $3))

# Both steps of the proof, RTL to synthesized netlist and synthesized to placed
# netlist; only exit 0 of each is a pass
equivalence_run = cd $(call equivalence_dir,$1) && \
              for step in rtl layout; do \
                $(EQCHECK_EXE) --config $$step.yaml > $$step.log 2>&1; status=$$?; \
                grep "Verdict" $$step.log; \
                if [ $$status -ne 0 ]; then tail -12 $$step.log; exit $$status; fi; \
              done
