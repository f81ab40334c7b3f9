# -----------------------------------------------------------------------------
# correlation.mk  Flow's final timing against sign-off's, every level
# -----------------------------------------------------------------------------

.PHONY: correlation

# =============================================================================
# Inputs
# =============================================================================

# Each level is timed on the flow's final netlist and SPEF and on those that
# its sign-off run left, with sign-off's report beside. Sign-off extracts one
# SPEF for each corner's name. The top reads the partitions' views, as its
# sign-off does.
CORRELATION_DIR    ?= $(BUILD)/correlation
CORRELATION_STA    ?= sta
CORRELATION_LEVELS ?= brb_lane brb_frontend brb_top
CORRELATION_PERIOD ?= $(if $(CORE_PERIOD_PS),$(CORE_PERIOD_PS),1000)

correlation_results = $(BUILD)/$1/results/asap7/$1/base
correlation_signoff = $(BUILD)/signoff/$1

CORRELATION_FLOW_NETLIST    ?= $(call correlation_results,%)/6_final.v
CORRELATION_FLOW_SPEF       ?= $(call correlation_results,%)/6_final.spef
CORRELATION_FLOW_DEF        ?= $(call correlation_results,%)/6_final.def
CORRELATION_SIGNOFF_NETLIST ?= $(call correlation_signoff,%)/layout/final.v
CORRELATION_SIGNOFF_SPEF    ?= $(call correlation_signoff,%)/parasitics/@.spef
CORRELATION_SIGNOFF_DEF     ?= $(call correlation_signoff,%)/layout/final.def
CORRELATION_REPORT          ?= $(call correlation_signoff,%)/report.json
CORRELATION_SIGNOFF_FACTS   ?= $(call correlation_signoff,%)/timing/func/@/sta.tsv

# A % in an input stands for the level, an @ for the corner (SS or FF).
# Sign-off's layout netlist is written from its database; without it, the
# flow's netlist stands in.
correlation_input = $(subst @,$2,$(subst %,$1,$3))
correlation_netlist = $(if $(wildcard $(call correlation_input,$1,$2,$(CORRELATION_SIGNOFF_NETLIST))), \
                        $(call correlation_input,$1,$2,$(CORRELATION_SIGNOFF_NETLIST)), \
                        $(call correlation_input,$1,$2,$(CORRELATION_FLOW_NETLIST)))

# =============================================================================
# Libraries
# =============================================================================

CORRELATION_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CORRELATION_LANE_VIEWS     ?= $(BUILD)/brb_lane/views
CORRELATION_FRONTEND_VIEWS ?= $(BUILD)/brb_frontend/views

correlation_role = $(if $(filter SS,$1),slow,fast)
correlation_libs = $(foreach vt,RVT LVT SLVT, \
                     $(CORRELATION_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$2_nldm_211120.lib.gz \
                     $(CORRELATION_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$2_nldm_220122.lib.gz \
                     $(CORRELATION_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$2_nldm_211120.lib.gz \
                     $(CORRELATION_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$2_nldm_220123.lib \
                     $(CORRELATION_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$2_nldm_211120.lib.gz) \
                   $(if $(filter brb_top,$1), \
                     $(CORRELATION_LANE_VIEWS)/brb_lane_$(call correlation_role,$2).lib \
                     $(CORRELATION_FRONTEND_VIEWS)/brb_frontend_$(call correlation_role,$2).lib) \
                   $(CORRELATION_LIB_DIR)/fakeram_256x128.lib $(CORRELATION_LIB_DIR)/fakeregfile_128x64.lib

# =============================================================================
# Runs
# =============================================================================

# One session for each level and corner, its log beside the tables. Every
# pair runs, also after a failure, and the target then fails.
correlation_run = CORRELATION_LEVEL=$1 CORRELATION_CORNER=$2 \
    CORRELATION_LIBS="$(strip $(call correlation_libs,$1,$2))" \
    CORRELATION_SDC=$(CURDIR)/constraints/$1.sdc \
    CORRELATION_OUT=$(abspath $(CORRELATION_DIR)) \
    CORRELATION_FLOW_NETLIST=$(abspath $(call correlation_input,$1,$2,$(CORRELATION_FLOW_NETLIST))) \
    CORRELATION_FLOW_SPEF=$(abspath $(call correlation_input,$1,$2,$(CORRELATION_FLOW_SPEF))) \
    CORRELATION_FLOW_DEF=$(abspath $(call correlation_input,$1,$2,$(CORRELATION_FLOW_DEF))) \
    CORRELATION_SIGNOFF_NETLIST=$(abspath $(strip $(call correlation_netlist,$1,$2))) \
    CORRELATION_SIGNOFF_SPEF=$(abspath $(call correlation_input,$1,$2,$(CORRELATION_SIGNOFF_SPEF))) \
    CORRELATION_SIGNOFF_DEF=$(abspath $(call correlation_input,$1,$2,$(CORRELATION_SIGNOFF_DEF))) \
    CORRELATION_REPORT=$(abspath $(call correlation_input,$1,$2,$(CORRELATION_REPORT))) \
    CORRELATION_SIGNOFF_FACTS=$(abspath $(call correlation_input,$1,$2,$(CORRELATION_SIGNOFF_FACTS))) \
    CORE_PERIOD_PS=$(CORRELATION_PERIOD) \
    $(CORRELATION_STA) -threads $(THREADS) -no_init -no_splash -exit scripts/correlation.tcl \
      > $(CORRELATION_DIR)/$1_$2.log 2>&1 \
      || { echo "correlation: $1 $2 failed, log $(CORRELATION_DIR)/$1_$2.log"; \
           grep -E "^correlation:|^Error" $(CORRELATION_DIR)/$1_$2.log; failed=1; };

correlation:
	@mkdir -p $(CORRELATION_DIR); failed=0; \
	$(foreach level,$(CORRELATION_LEVELS),$(foreach corner,SS FF,$(call correlation_run,$(level),$(corner)))) \
	for table in $(foreach level,$(CORRELATION_LEVELS),$(foreach corner,SS FF,$(CORRELATION_DIR)/$(level)_$(corner).txt)); do \
	  if [ -s $$table ]; then cat $$table; echo; fi; \
	done; \
	exit $$failed
