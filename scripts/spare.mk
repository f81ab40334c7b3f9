# -----------------------------------------------------------------------------
# spare.mk  Spare-cell reports of every level
# -----------------------------------------------------------------------------

SPARE_DIR    ?= $(BUILD)/spare
SPARE_LEVELS := brb_lane brb_frontend brb_top

# The routed partitions' views, which the top's DEF places as macros
SPARE_VIEWS ?= $(BUILD)/%/views

SPARE_LEF_DIR  := $(FLOW_HOME)/platforms/asap7/lef
SPARE_KIT_LEFS := $(addprefix $(SPARE_LEF_DIR)/, asap7sc7p5t_28_R_1x_220121a.lef \
                    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                    asap7sc7p5t_DFFHQNH2V2X.lef asap7sc7p5t_DFFHQNV2X.lef \
                    asap7sc7p5t_DFFHQNV4X.lef asap7sc7p5t_DFHV2X.lef)

spare_macro_lefs_brb_lane     := $(SPARE_LEF_DIR)/fakeram_256x128.lef
spare_macro_lefs_brb_frontend := $(SPARE_LEF_DIR)/fakeregfile_128x64.lef
spare_macro_lefs_brb_top       = $(foreach partition,brb_lane brb_frontend,\
                                   $(subst %,$(partition),$(SPARE_VIEWS))/$(partition).lef)

spare_def = $(BUILD)/$1/results/asap7/$1/base/6_final.def

# Largest share of the standard-cell area in percent. The top's channels,
# about 1,800 um long, need about 70 clusters for the 20 um reach wherever
# they are placed, 3.9% of the top's cell area.
spare_share_brb_lane     := 3
spare_share_brb_frontend := 3
spare_share_brb_top      := 5

# DEF $1 of level $2, reported in $3
spare_run = python3 scripts/spare_report.py --def $1 --report $3 --share-limit $(spare_share_$2) \
              $(addprefix --lef ,$(SPARE_KIT_LEFS) $(spare_macro_lefs_$2))

.PHONY: spare-report spare-report-selftest $(addprefix spare-report-,$(SPARE_LEVELS)) \
        spare-report-eco-selftest

# =============================================================================
# Reports
# =============================================================================

# Level $1 into $(SPARE_DIR)/$1.txt and .csv; a missing DEF fails
spare_level = rm -f $(SPARE_DIR)/$1.txt $(SPARE_DIR)/$1.csv; \
              if [ ! -s $(call spare_def,$1) ]; then \
                echo "spare_report: $1 FAIL read: no $(call spare_def,$1)"; false; \
              else $(call spare_run,$(call spare_def,$1),$1,$(SPARE_DIR)/$1.txt) --csv $(SPARE_DIR)/$1.csv; fi

$(addprefix spare-report-,$(SPARE_LEVELS)): spare-report-%:
	@mkdir -p $(SPARE_DIR)
	@$(call spare_level,$*)

# Every level is reported before the target fails
spare-report:
	@mkdir -p $(SPARE_DIR)
	@status=0; \
	$(foreach level,$(SPARE_LEVELS),{ $(call spare_level,$(level)); } || status=1;) \
	exit $$status

# =============================================================================
# Self-test on damaged copies
# =============================================================================

# One copy lacks a whole cluster, the most isolated one, and must fail on
# distance (or on a missing function where the level had one cluster). In the
# others, one spare input is on a functional net, one spare buffer is sized
# and one spare cell's line is cut. The undamaged DEF must pass, and fail
# against a share limit of 0.5%.
SPARE_SELFTEST_LEVEL ?= brb_lane
SPARE_SELFTEST_DIR   := $(SPARE_DIR)/selftest

spare-report-selftest:
	@mkdir -p $(SPARE_SELFTEST_DIR)
	@layout=$(call spare_def,$(SPARE_SELFTEST_LEVEL)); \
	test -s $$layout || { echo "spare-report-selftest: FAIL no $$layout"; exit 1; }; \
	python3 tests/damage_def.py drop-cluster $$layout $(SPARE_SELFTEST_DIR)/no_cluster.def && \
	python3 tests/damage_def.py move-input $$layout $(SPARE_SELFTEST_DIR)/moved_input.def || exit 1; \
	sed -E '0,/^( *- spare_[0-9]+_buffer) BUFx2_ASAP7_75t_R /s//\1 BUFx4_ASAP7_75t_R /' $$layout \
	  > $(SPARE_SELFTEST_DIR)/sized_buffer.def; \
	sed -E '0,/^( *- spare_[0-9]+_tie .*FIXED) \( /s//\1 /' $$layout > $(SPARE_SELFTEST_DIR)/broken_line.def; \
	set -f; \
	for case in "undamaged $$layout passes $(SPARE_SELFTEST_LEVEL) PASS," \
	    "no_cluster $(SPARE_SELFTEST_DIR)/no_cluster.def fails FAIL (distance|missing):" \
	    "moved_input $(SPARE_SELFTEST_DIR)/moved_input.def fails FAIL connection: spare_[0-9]+_nand_0 A is on net " \
	    "sized_buffer $(SPARE_SELFTEST_DIR)/sized_buffer.def fails FAIL master: spare_[0-9]+_buffer is BUFx4" \
	    "broken_line $(SPARE_SELFTEST_DIR)/broken_line.def fails FAIL read: .* component cannot be parsed"; do \
	  set -- $$case; name=$$1; copy=$$2; expected=$$3; shift 3; \
	  report=$(SPARE_SELFTEST_DIR)/$$name.txt; \
	  $(call spare_run,$$copy,$(SPARE_SELFTEST_LEVEL),$$report) > /dev/null && outcome=passes || outcome=fails; \
	  if [ $$outcome != $$expected ] || ! grep -q -E -- "$$*" $$report; then \
	    grep "^spare_report" $$report; \
	    echo "spare-report-selftest: FAIL $$name $$outcome, expected it $$expected with '$$*'"; exit 1; fi; \
	  echo "spare-report-selftest: $$name $$outcome: $$(grep -m1 -E -- "$$*" $$report)"; \
	done; \
	report=$(SPARE_SELFTEST_DIR)/share.txt; \
	if $(call spare_run,$$layout,$(SPARE_SELFTEST_LEVEL),$$report) --share-limit 0.5 > /dev/null || \
	    ! grep -q "FAIL share:" $$report; then \
	  grep "^spare_report" $$report; \
	  echo "spare-report-selftest: FAIL share passes at a limit of 0.5 %"; exit 1; fi; \
	echo "spare-report-selftest: share fails: $$(grep -m1 "FAIL share:" $$report)"

# The report of a metal-only change on a DEF and its spare assignment, tried
# on the top with two spare inputs of one cluster moved onto a functional
# net. The pair must pass. It must fail with one row left out, with every row
# of a used spare left out, with an unused spare added, and against the
# unchanged top, where every listed input is still tied.
SPARE_ECO_SELFTEST_DIR := $(SPARE_DIR)/eco-selftest
spare_eco_lefs          = $(addprefix --lef ,$(SPARE_KIT_LEFS) $(spare_macro_lefs_brb_top))

spare-report-eco-selftest:
	@mkdir -p $(SPARE_ECO_SELFTEST_DIR)
	@start=$(call spare_def,brb_top); copies=$(SPARE_ECO_SELFTEST_DIR); \
	rm -f $$copies/*; \
	test -s $$start || { echo "spare-report-eco-selftest: FAIL no $$start"; exit 1; }; \
	layout=$$copies/rewired.def; assignment=$$copies/rewired.csv; \
	python3 tests/spare_assignment.py rewire --def $$start $(spare_eco_lefs) \
	  --out-def $$layout --out $$assignment || exit 1; \
	python3 tests/spare_assignment.py drop-row --assignment $$assignment --out $$copies/dropped_row.csv && \
	python3 tests/spare_assignment.py drop-spare --assignment $$assignment --out $$copies/dropped_spare.csv && \
	python3 tests/spare_assignment.py add-unused --def $$layout $(spare_eco_lefs) --assignment $$assignment \
	  --out $$copies/unused_spare.csv || exit 1; \
	set -f; \
	for case in "matching $$layout $$assignment passes ECO PASS," \
	    "dropped_row $$layout $$copies/dropped_row.csv fails FAIL assignment: .* has no row for it" \
	    "dropped_spare $$layout $$copies/dropped_spare.csv fails FAIL connection: (output )?spare_[0-9]+_[a-z_0-9]+ [A-Z0-9]+ is on net" \
	    "unused_spare $$layout $$copies/unused_spare.csv fails FAIL assignment: spare_[0-9]+_[a-z_0-9]+ is listed but unused" \
	    "release_layout $$start $$assignment fails FAIL connection: spare_[0-9]+_[a-z_0-9]+ [A-Z0-9]+ is still on"; do \
	  set -- $$case; name=$$1; layout_copy=$$2; rows=$$3; expected=$$4; shift 4; \
	  report=$$copies/$$name.txt; \
	  $(call spare_run,$$layout_copy,brb_top,$$report) --assignment $$rows > /dev/null && outcome=passes || outcome=fails; \
	  if [ $$outcome != $$expected ] || ! grep -q -E -- "$$*" $$report; then \
	    grep "^spare_report" $$report; \
	    echo "spare-report-eco-selftest: FAIL $$name $$outcome, expected it $$expected with '$$*'"; exit 1; fi; \
	  echo "spare-report-eco-selftest: $$name $$outcome: $$(grep -m1 -E -- "$$*" $$report)"; \
	done
