# -----------------------------------------------------------------------------
# register_compare.mk  Register values against a base tree, run by run
# -----------------------------------------------------------------------------

include tools/sim.mk

# The base is a revision (COMPARE_BASE) or a folder (COMPARE_BASE_DIR), with
# COMPARE_PATCHES applied to a copy of it. COMPARE_RUNS picks runs, such as
# 1,3; every run of the design description by default. COMPARE_START_EDGE
# leaves out the clock edges up to it, such as those before a first reset.
COMPARE_DIR      ?= $(BUILD)/register-compare
COMPARE_BASE     ?=
COMPARE_BASE_DIR ?=
COMPARE_PATCHES  ?=
COMPARE_RUNS     ?=
COMPARE_START_EDGE ?= 0

COMPARE_RUN := SIMULATE_TRACE=$(SIMULATE_TRACE) COMPARE_BASE=$(COMPARE_BASE) \
               COMPARE_BASE_DIR=$(COMPARE_BASE_DIR) COMPARE_PATCHES="$(COMPARE_PATCHES)" \
               COMPARE_RUNS=$(COMPARE_RUNS) COMPARE_START_EDGE=$(COMPARE_START_EDGE) COMPARE_JOBS=$(THREADS)

.PHONY: register-compare register-compare-selftest
register-compare:
	@$(COMPARE_RUN) scripts/register_compare.sh $(COMPARE_DIR)

register-compare-selftest:
	@$(COMPARE_RUN) scripts/register_compare.sh --selftest $(COMPARE_DIR)-selftest
