# -----------------------------------------------------------------------------
# mask.mk  Mask comparison of the ECO's top with release 1.3's
# -----------------------------------------------------------------------------

MASK_DIR     := $(CHECKS_DIR)/mask-compare
MASK_RELEASE := $(TOP_RESULTS)/6_final.gds
MASK_ECO     := $(ECO_RESULTS)/6_final.gds
MASK_LAYERS  := M1 M2 M3 M4 M5 V1 V2 V3 V4
MASK_KIT     := $(FLOW_HOME)/platforms/asap7/KLayout

# The GDS merge puts the DEF's placement blockages on a layer that the kit's
# map leaves unnamed, 31/0 in the top; no mask is made from it.
MASK_NAMES := 31/0=PLACEMENT_BLK

# GDS $2 against $1, reported in $3.txt and $3.csv
mask_run = $(PYTHON_EXE) scripts/mask_compare.py --release $1 --eco $2 --allowed "$(MASK_LAYERS)" \
             --layer-properties $(MASK_KIT)/asap7.lyp --technology $(MASK_KIT)/asap7.lyt \
             $(addprefix --layer ,$(MASK_NAMES)) --threads $(THREADS) --report $3.txt --csv $3.csv

.PHONY: mask-compare mask-compare-selftest

# =============================================================================
# Comparison
# =============================================================================

mask-compare:
	@mkdir -p $(MASK_DIR)
	@rm -f $(MASK_DIR)/brb_top_eco.txt $(MASK_DIR)/brb_top_eco.csv
	@$(call mask_run,$(MASK_RELEASE),$(MASK_ECO),$(MASK_DIR)/brb_top_eco)

# =============================================================================
# Self-test on edited copies
# =============================================================================

# Release 1.3's top against itself must pass with no layer changed, and with
# one M3 box added must pass with M3 listed. A gate shape of one cell moved by
# 10 nm must fail on that base layer, an M6 shape and an M6 label moved must
# fail on both, and a box on an unnamed layer or a cut file must stop the
# comparison.
MASK_SELFTEST_DIR := $(MASK_DIR)/selftest

mask-compare-selftest:
	@mkdir -p $(MASK_SELFTEST_DIR)
	@release=$(MASK_RELEASE); copies=$(MASK_SELFTEST_DIR); \
	test -s $$release || { echo "mask-compare-selftest: FAIL no $$release"; exit 1; }; \
	rm -f $$copies/*.gds $$copies/*.txt $$copies/*.csv; \
	edit="$(PYTHON_EXE) tests/edit_gds.py"; \
	$$edit add $$release $$copies/added_m3.gds --layer 30/0 && \
	$$edit move $$release $$copies/moved_gate.gds --layer 7/0 --distance 10 && \
	$$edit move $$release $$copies/moved_m6_shape.gds --layer 60/0 --distance 10 && \
	$$edit move $$copies/moved_m6_shape.gds $$copies/moved_m6.gds --layer 60/2 --distance 10 && \
	$$edit add $$release $$copies/unnamed_layer.gds --layer 4/0 || exit 1; \
	rm $$copies/moved_m6_shape.gds; \
	head -c 1000000 $$release > $$copies/cut.gds; \
	set -f; \
	for case in "same|$$release|passes|PASS, 0 of [0-9]+ layers changed" \
	    "added_m3|$$copies/added_m3.gds|passes|PASS, 1 of [0-9]+ layers changed.*changed: M3 drawing \(30/0\)" \
	    "moved_gate|$$copies/moved_gate.gds|fails|FAIL layer: Gate drawing \(7/0\) changed" \
	    "moved_m6|$$copies/moved_m6.gds|fails|FAIL layer: M6 drawing \(60/0\) changed|FAIL layer: M6 label \(60/2\) changed" \
	    "unnamed_layer|$$copies/unnamed_layer.gds|fails|FAIL read: no name in the layer map for 4/0" \
	    "cut|$$copies/cut.gds|fails|FAIL read: GDS .* cannot be read"; do \
	  IFS='|'; set -- $$case; IFS=' '; name=$$1; copy=$$2; expected=$$3; shift 3; \
	  report=$$copies/$$name; \
	  $(call mask_run,$$release,$$copy,$$report) > /dev/null && outcome=passes || outcome=fails; \
	  for pattern in "$$@"; do \
	    if [ $$outcome != $$expected ] || ! grep -q -E -- "$$pattern" $$report.txt; then \
	      grep "^mask_compare" $$report.txt; \
	      echo "mask-compare-selftest: FAIL $$name $$outcome, expected it $$expected with '$$pattern'"; exit 1; fi; \
	    echo "mask-compare-selftest: $$name $$outcome: $$(grep -m1 -E -- "$$pattern" $$report.txt)"; \
	  done; \
	done; \
	set +f; rm -f $$copies/*.gds
