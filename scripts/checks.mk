# -----------------------------------------------------------------------------
# checks.mk  Reset and macro model simulation checks
# -----------------------------------------------------------------------------

include tools/sim.mk

BUILD      ?= build
CHECKS_DIR := $(BUILD)/checks
CHECK_RUN  := SIMULATE=$(SIMULATE)

.PHONY: xcheck xcheck-selftest sram-model sram-model-selftest

# =============================================================================
# Four-state reset simulation
# =============================================================================

xcheck:
	@$(CHECK_RUN) scripts/xcheck.sh $(CHECKS_DIR)/xcheck

xcheck-selftest:
	@$(CHECK_RUN) scripts/xcheck.sh --selftest $(CHECKS_DIR)/xcheck-selftest

# =============================================================================
# Macro models
# =============================================================================

sram-model:
	@$(CHECK_RUN) scripts/sram_model.sh $(CHECKS_DIR)/sram-model

sram-model-selftest:
	@$(CHECK_RUN) scripts/sram_model.sh --selftest $(CHECKS_DIR)/sram-model-selftest
