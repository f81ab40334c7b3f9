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

# DEF $1 of level $2, reported in $3
spare_run = python3 scripts/spare_report.py --def $1 --report $3 \
              $(addprefix --lef ,$(SPARE_KIT_LEFS) $(spare_macro_lefs_$2))

.PHONY: spare-report spare-report-selftest $(addprefix spare-report-,$(SPARE_LEVELS))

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
# and one spare cell's line is cut. The undamaged DEF must pass.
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
	done
