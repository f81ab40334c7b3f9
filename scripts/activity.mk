# -----------------------------------------------------------------------------
# activity.mk  Register activity of a bench run on the RTL
# -----------------------------------------------------------------------------

include tools/sim.mk

# The tree to measure: a checkout with its design description, bench and
# models. ACTIVITY_RTL names another folder for the design's files alone.
ACTIVITY_TREE   ?= $(CURDIR)
ACTIVITY_DESIGN ?= $(ACTIVITY_TREE)/design.json
ACTIVITY_RTL    ?=
ACTIVITY_RUN    ?= 1
ACTIVITY_DIR    ?= $(BUILD)/activity

.PHONY: activity
activity:
	@SIMULATE_TRACE=$(SIMULATE_TRACE) python3 scripts/activity.py --design $(ACTIVITY_DESIGN) \
	  --bench-root $(ACTIVITY_TREE) $(if $(ACTIVITY_RTL),--rtl-root $(ACTIVITY_RTL)) \
	  --run $(ACTIVITY_RUN) --out $(ACTIVITY_DIR)
