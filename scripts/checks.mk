# -----------------------------------------------------------------------------
# checks.mk  Simulation checks of reset, models, scan and clock gating
# -----------------------------------------------------------------------------

include tools/sim.mk

BUILD      ?= build
CHECKS_DIR := $(BUILD)/checks
CHECK_RUN  := SIMULATE=$(SIMULATE)

.PHONY: xcheck xcheck-selftest sram-model sram-model-selftest frame-behind frame-behind-selftest

# =============================================================================
# Four-state reset simulation
# =============================================================================

xcheck:
	@$(CHECK_RUN) scripts/xcheck.sh $(CHECKS_DIR)/xcheck

xcheck-selftest:
	@$(CHECK_RUN) scripts/xcheck.sh --selftest $(CHECKS_DIR)/xcheck-selftest

# =============================================================================
# Framing errors behind a stalled lane
# =============================================================================

# The bench's two directed runs of an error beat accepted behind a lane that
# cannot take its beat. Sign-off's bench takes twelve runs at most, all in
# use, so these run here and as sign-off's extra bench.
frame-behind:
	@$(CHECK_RUN) scripts/frame_behind.sh $(CHECKS_DIR)/frame-behind

frame-behind-selftest:
	@$(CHECK_RUN) scripts/frame_behind.sh --selftest $(CHECKS_DIR)/frame-behind-selftest

# =============================================================================
# Macro models
# =============================================================================

sram-model:
	@$(CHECK_RUN) scripts/sram_model.sh $(CHECKS_DIR)/sram-model

sram-model-selftest:
	@$(CHECK_RUN) scripts/sram_model.sh --selftest $(CHECKS_DIR)/sram-model-selftest

# =============================================================================
# Scan shift
# =============================================================================

SCAN_DIR    := $(BUILD)/scan
SCAN_LEVELS := brb_lane brb_frontend brb_top
SCAN_RUN    := SIMULATE_GATES=$(SIMULATE_GATES)

# Flip-flops that stay off the chains, by instance name: the spare
# flip-flops of every level, and at the top both stages of each register
# synchronizer and the flip-flops with an asynchronous clear
SCAN_OFF_CHAIN_brb_lane     := spare_*_flop
SCAN_OFF_CHAIN_brb_frontend := spare_*_flop
SCAN_OFF_CHAIN_brb_top      := spare_*_flop u_reg_bridge.u_done_sync.* u_reg_bridge.u_request_sync.* \
                               u_reg_bridge.u_port_sync.* u_reg_bridge.u_core_sync.* \
                               u_reset.u_*_sync.* u_reset.*_stream_enable*

# The newest stitched layout of level $1, routed or placed, unless
# SCAN_LAYOUT_$1 names another
scan_layouts = $(wildcard $(addprefix $(BUILD)/$1/results/asap7/$1/base/, \
                 6_final.odb 3_6_place_repair_timing.odb 3_place.odb))
scan_layout  = $(strip $(if $(SCAN_LAYOUT_$1),$(SCAN_LAYOUT_$1),\
                 $(if $(call scan_layouts,$1),$(firstword $(shell ls -t $(call scan_layouts,$1))))))

# The netlist and the traced chains of level $1, in $(SCAN_DIR)/$1. The second
# WORK_HOME keeps the flow's log of this step out of the level's own folder.
define scan_rules
.PHONY: scan-chains-$1 scan-shift-$1
scan-chains-$1:
	@layout="$$(call scan_layout,$1)"; \
	if [ -z "$$$$layout" ]; then \
	  echo "SCAN SHIFT FAIL: $1 has no placed layout, make place-$1 first"; exit 1; fi; \
	echo "scan-chains-$1: $$$$layout"; \
	rm -f $(addprefix $(SCAN_DIR)/$1/, netlist.v chains.txt order.txt); \
	$(call flow_run,$1,scripts/scan_chains.tcl,WORK_HOME=$(CURDIR)/$(SCAN_DIR)/$1 \
	  SCAN_DB=$(CURDIR)/$$$$layout SCAN_NETLIST=$(CURDIR)/$(SCAN_DIR)/$1/netlist.v \
	  SCAN_REPORT=$(CURDIR)/$(SCAN_DIR)/$1/chains.txt \
	  SCAN_ORDER=$(CURDIR)/$(SCAN_DIR)/$1/order.txt SCAN_OFF_CHAIN="$(SCAN_OFF_CHAIN_$1)") > /dev/null; \
	  status=$$$$?; \
	grep "^scan_chains" $(SCAN_DIR)/$1/logs/asap7/$1/base/scan_chains.log; exit $$$$status

scan-shift-$1: scan-chains-$1
	@$(SCAN_RUN) scripts/scan_shift.sh $1 $(SCAN_DIR)
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_rules,$(level))))

# The top's chains 0 to 19 run through the partitions' netlists
scan-shift-brb_top: scan-chains-brb_lane scan-chains-brb_frontend

.PHONY: scan-shift scan-shift-selftest
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-shift-selftest: scan-chains-brb_lane
	@$(SCAN_RUN) scripts/scan_shift.sh --selftest brb_lane $(SCAN_DIR)

# =============================================================================
# Clock gate and held operand bounds
# =============================================================================

GATING_DIR    := $(BUILD)/gating
GATING_LEVELS := brb_lane brb_frontend
GATING_STAGES := 1_2_yosys 6_final

.PHONY: gating-check gating-check-selftest gating-check-netlists

gating-check:
	@$(CHECK_RUN) scripts/gating_check.sh $(GATING_DIR)/rtl

gating-check-selftest:
	@$(CHECK_RUN) scripts/gating_check.sh --selftest $(GATING_DIR)/selftest

# Each partition's synthesized and final netlist in place of its RTL
gating-check-netlists:
	@status=0; \
	for level in $(GATING_LEVELS); do \
	  for stage in $(GATING_STAGES); do \
	    SIMULATE_GATES=$(SIMULATE_GATES) scripts/gating_check.sh $(GATING_DIR)/$$level-$$stage \
	      $(BUILD)/$$level/results/asap7/$$level/base/$$stage.v || status=1; \
	  done; \
	done; \
	exit $$status
