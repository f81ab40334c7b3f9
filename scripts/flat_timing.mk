# -----------------------------------------------------------------------------
# flat_timing.mk  Flat timing of the whole chip at SS and FF
# -----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-slow flat-timing-fast flat-timing-909 flat-timing-router flat-verdict-selftest

# =============================================================================
# Inputs
# =============================================================================

# signoff takes each level's final netlist and the parasitics that a sign-off
# run of the level extracted, flow those of the layout flow. Each corner
# merges its SPEF files into one of the flat design (flat.spef in the corner's
# folder), so that a net crossing a partition's edge is one network.
FLAT_INPUTS ?= signoff
FLAT_DIR    ?= $(BUILD)/flat
FLAT_STA    ?= sta
FLAT_PYTHON ?= python3
FLAT_SDC    := constraints/brb_top.sdc

flat_level_results = $(BUILD)/$1/results/asap7/$1/base
flat_corner_name   = $(if $(filter slow,$1),SS,FF)

ifeq ($(FLAT_INPUTS),signoff)
flat_netlist = $(BUILD)/signoff/$1/layout/final.v
flat_spef    = $(BUILD)/signoff/$1/parasitics/$(call flat_corner_name,$2).spef
else ifeq ($(FLAT_INPUTS),flow)
flat_netlist = $(call flat_level_results,$1)/6_final.v
flat_spef    = $(call flat_level_results,$1)/6_final.spef
else
$(error FLAT_INPUTS is $(FLAT_INPUTS), not flow or signoff)
endif

# The top may be given apart, such as a placed netlist before routing. A % in
# FLAT_TOP_SPEF stands for the corner's name (SS or FF). A top SPEF of none
# runs without the top's parasitics, and the run then ends incomplete.
FLAT_TOP_NETLIST ?= $(call flat_netlist,brb_top)
flat_top_spef     = $(subst %,$(call flat_corner_name,$1),$(if $(FLAT_TOP_SPEF),$(FLAT_TOP_SPEF),$(call flat_spef,brb_top,$1)))

FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3

# Instance, netlist and SPEF of each partition at corner $1
flat_parts = $(foreach lane,$(FLAT_LANES),$(lane) $(abspath $(call flat_netlist,brb_lane)) \
               $(abspath $(call flat_spef,brb_lane,$1))) \
             u_frontend $(abspath $(call flat_netlist,brb_frontend)) \
             $(abspath $(call flat_spef,brb_frontend,$1))

# =============================================================================
# Libraries
# =============================================================================

# Every Vt that synthesis and repair may use, and the macros' typical views,
# which the SDC derates
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

flat_libs = $(foreach vt,RVT LVT SLVT, \
              $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
              $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
              $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
              $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib \
              $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz) \
            $(FLAT_LIB_DIR)/fakeram_256x128.lib $(FLAT_LIB_DIR)/fakeregfile_128x64.lib

# =============================================================================
# Runs
# =============================================================================

# One corner a session, $1 slow or fast. The log stays beside the corner's
# folder, which is emptied first. Exit 1 means misses, 2 a run that can't be
# trusted.
flat_run = rm -rf $(FLAT_DIR)/$1 && mkdir -p $(FLAT_DIR) && \
           FLAT_CORNER=$1 \
           FLAT_LIBS="$(call flat_libs,$(call flat_corner_name,$1))" \
           FLAT_TOP=$(abspath $(FLAT_TOP_NETLIST)) \
           FLAT_TOP_SPEF=$(if $(filter none,$(call flat_top_spef,$1)),none,$(abspath $(call flat_top_spef,$1))) \
           FLAT_PARTS="$(call flat_parts,$1)" \
           FLAT_SDC=$(CURDIR)/$(FLAT_SDC) \
           FLAT_OUT=$(abspath $(FLAT_DIR))/$1 \
           FLAT_PYTHON=$(FLAT_PYTHON) \
           SIGNOFF_MODE=func \
           $(FLAT_STA) -threads $(THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
             > $(FLAT_DIR)/$1.log 2>&1; status=$$?; \
           if [ -s $(FLAT_DIR)/$1/summary.txt ]; then cat $(FLAT_DIR)/$1/summary.txt; fi; \
           grep -E "^flat_timing:|^Error" $(FLAT_DIR)/$1.log; \
           echo "flat-timing-$1: exit $$status, log $(FLAT_DIR)/$1.log"

flat-timing-slow:
	@$(call flat_run,slow); exit $$status

flat-timing-fast:
	@$(call flat_run,fast); exit $$status

# Both corners, the second also after misses at the first, then one summary.
# A corner that can't be trusted (exit 2) fails the target; misses are judged
# by the summary, which reads the open items of FLAT_PENDING: a run whose
# every miss is in a listed item is open and passes, any other miss fails.
# The grade's own run lists no open item.
FLAT_PENDING ?= /dev/null

flat-timing:
	@rm -f $(FLAT_DIR)/summary.txt; worst=0; \
	$(call flat_run,slow); if [ $$status -gt 1 ]; then worst=$$status; fi; \
	$(call flat_run,fast); if [ $$status -gt 1 ]; then worst=$$status; fi; \
	FLAT_COMBINE=1 FLAT_OUT=$(abspath $(FLAT_DIR)) FLAT_PENDING=$(abspath $(FLAT_PENDING)) \
	  tclsh scripts/flat_timing.tcl; status=$$?; \
	if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	exit $$worst

# The 1.1 GHz grade's record from the same build, at the implementation
# period, in a folder of its own. Its misses are open while signoff/pending
# lists them as flat:NAME.
flat-timing-909:
	@$(MAKE) --no-print-directory flat-timing CORE_PERIOD_PS=$(IMPLEMENTATION_PERIOD_PS) \
	  FLAT_DIR=$(FLAT_DIR)-909 FLAT_PENDING=signoff/pending

# The grade again on the router's extraction, which reads the two wide lane
# crossings at their drawn width where sign-off's reads them at the least
# width, so that the timing is seen to hold under either reading
flat-timing-router:
	@$(MAKE) --no-print-directory flat-timing FLAT_INPUTS=flow FLAT_DIR=$(FLAT_DIR)-router

# The joined verdict on filled-in corner figures: met, open on a listed item,
# and failing on every other miss and on a malformed pending row
flat-verdict-selftest:
	@bash scripts/flat_verdict_selftest.sh $(abspath $(BUILD))/flat-verdict-selftest
