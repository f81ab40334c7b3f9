# -----------------------------------------------------------------------------
# metrics.mk  Level metrics and the lane pin map check
# -----------------------------------------------------------------------------

METRICS_DIR     ?= $(BUILD)/metrics
METRICS_LEVELS  := brb_lane brb_frontend brb_top
METRICS_CORNERS := slow fast

# Partition views that the top was built with. The top's metrics read their
# timing, and a DEF of the top is read with their outlines and pins.
METRICS_VIEWS ?= $(BUILD)/brb_top/standin

metrics_results = $(abspath $(BUILD))/$1/results/asap7/$1/base

.PHONY: $(addprefix metrics-,$(METRICS_LEVELS)) metrics metrics-selftest pin-map pin-map-selftest

# =============================================================================
# Level metrics
# =============================================================================

# The top's flow names no corner libraries of its own
metrics_libraries_brb_top = SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
                            FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
                            PARTITION_VIEWS=$(abspath $(METRICS_VIEWS))

# The top's run counts the whole unit from the partitions' reports
metrics_partitions_brb_top = METRICS_PARTITIONS="$(foreach level,brb_lane brb_frontend,\
                               $(abspath $(METRICS_DIR))/$(level)_slow.txt)"

# One session a corner on the routed database of level $1, each writing
# $(METRICS_DIR)/$1_CORNER.txt. Inputs are not made here: the script fails on
# a missing one.
define metrics_rules
metrics-$1: $(if $(filter brb_top,$1),metrics-brb_lane metrics-brb_frontend)
	@mkdir -p $(METRICS_DIR)
	@for corner in $(METRICS_CORNERS); do \
	  report=$(abspath $(METRICS_DIR))/$1_$$$$corner.txt; \
	  rm -f $$$$report; \
	  $(call flow_run,$1,scripts/level_metrics.tcl,WORK_HOME=$(abspath $(METRICS_DIR))/$1 \
	    METRICS_LEVEL=$1 METRICS_CORNER=$$$$corner \
	    METRICS_DB=$(call metrics_results,$1)/6_final.odb \
	    METRICS_SPEF=$(call metrics_results,$1)/6_final.spef \
	    METRICS_SDC=$(CURDIR)/constraints/$1.sdc \
	    METRICS_SYNTH=$(abspath $(BUILD))/$1/synth/cells.txt \
	    METRICS_REPORT=$$$$report \
	    $$(metrics_libraries_$1) $$(metrics_partitions_$1) \
	    RUN_LOG_NAME_STEM=level_metrics_$$$$corner) > /dev/null; status=$$$$?; \
	  if [ ! -s $$$$report ]; then \
	    tail -20 $(METRICS_DIR)/$1/logs/asap7/$1/base/level_metrics_$$$$corner.log; exit 1; fi; \
	  cat $$$$report; echo; \
	  if [ $$$$status -ne 0 ]; then exit $$$$status; fi; \
	done
endef

$(foreach level,$(METRICS_LEVELS),$(eval $(call metrics_rules,$(level))))

metrics: metrics-brb_top

# =============================================================================
# Lane pin map
# =============================================================================

# The routed top by default; a placed one or a DEF serves too
PIN_MAP_LAYOUT  ?= $(call metrics_results,brb_top)/6_final.odb
PIN_MAP_NETLIST ?= $(call metrics_results,brb_lane)/6_final.v
PIN_MAP_VIEW    ?= $(abspath $(BUILD))/brb_lane/views/brb_lane.lef

pin_map_run = $(call flow_run,brb_top,scripts/pin_map.tcl,WORK_HOME=$(abspath $(METRICS_DIR))/pin_map \
                PIN_MAP_LAYOUT=$1 PIN_MAP_LANE_NETLIST=$2 PIN_MAP_LANE_VIEW=$3 \
                RUN_LOG_NAME_STEM=pin_map$4 \
                PARTITION_VIEWS=$(abspath $(METRICS_VIEWS)))
pin_map_log = $(METRICS_DIR)/pin_map/logs/asap7/brb_top/base/pin_map$1.log

pin-map:
	@$(call pin_map_run,$(abspath $(PIN_MAP_LAYOUT)),$(abspath $(PIN_MAP_NETLIST)),$(abspath $(PIN_MAP_VIEW))) \
	  > /dev/null; \
	status=$$?; grep "^pin_map" $(call pin_map_log); exit $$status

# =============================================================================
# Self-tests on damaged copies
# =============================================================================

# Each damaged input must fail with its own message, and the undamaged one
# pass. The top's DEF is written from PIN_MAP_LAYOUT by the flow's export
# script.
SELFTEST_DIR := $(abspath $(METRICS_DIR))/selftest

# The lane at SS, with database $1, SPEF $2 and synthesis report $3
metrics_selftest_run = $(call flow_run,brb_lane,scripts/level_metrics.tcl,WORK_HOME=$(SELFTEST_DIR)/brb_lane \
                         METRICS_LEVEL=brb_lane METRICS_CORNER=slow METRICS_DB=$1 METRICS_SPEF=$2 \
                         METRICS_SDC=$(CURDIR)/constraints/brb_lane.sdc METRICS_SYNTH=$3 \
                         METRICS_REPORT=$(SELFTEST_DIR)/brb_lane_slow.txt \
                         RUN_LOG_NAME_STEM=level_metrics_selftest)
metrics_selftest_log = $(SELFTEST_DIR)/brb_lane/logs/asap7/brb_lane/base/level_metrics_selftest.log

metrics-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(call metrics_results,brb_lane)/6_final.def \
	  > $(SELFTEST_DIR)/lane_slvt.def
	@sed -E '/ fakeram_256x128$$/d' $(abspath $(BUILD))/brb_lane/synth/cells.txt > $(SELFTEST_DIR)/cells_no_macros.txt
	@lane=$(call metrics_results,brb_lane); synth=$(abspath $(BUILD))/brb_lane/synth/cells.txt; \
	for case in "$$lane/6_final.odb $$lane/6_final.spef $$synth passes passes" \
	    "$$lane/6_final.def $$lane/6_final.spef $$synth passes passes" \
	    "$(SELFTEST_DIR)/lane_slvt.def $$lane/6_final.spef $$synth fails of its cells in SLVT, at most 0.35" \
	    "$$lane/6_final.odb $$lane/6_final.spef $(SELFTEST_DIR)/cells_no_macros.txt fails no line for macro fakeram_256x128" \
	    "$$lane/6_final.odb $(SELFTEST_DIR)/missing.spef $$synth fails input METRICS_SPEF is missing"; do \
	  set -- $$case; layout=$$1; spef=$$2; report=$$3; expected=$$4; shift 4; \
	  $(call metrics_selftest_run,$$layout,$$spef,$$report) > /dev/null 2>&1 && outcome=passes || outcome=fails; \
	  if [ $$outcome != $$expected ] || ! grep -q -- "$$*" $(metrics_selftest_log); then \
	    grep "level_metrics" $(metrics_selftest_log); \
	    echo "metrics-selftest: FAIL $$(basename $$layout), $$(basename $$spef), $$(basename $$report) $$outcome,"; \
	    echo "metrics-selftest: expected it $$expected with '$$*'"; exit 1; fi; \
	  found=$$(grep -m1 -- "$$*" $(metrics_selftest_log)); \
	  echo "metrics-selftest: $$(basename $$layout), $$(basename $$spef), $$(basename $$report) $$outcome: $$found"; \
	done

# The pin map's cases take the lane view that the top was built with, so
# that the undamaged copy passes
pin-map-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@$(call flow_run,brb_top,flow/common/export.tcl,WORK_HOME=$(abspath $(METRICS_DIR))/pin_map \
	  EXPORT_DB=$(abspath $(PIN_MAP_LAYOUT)) EXPORT_DEF=$(SELFTEST_DIR)/top.def \
	  RUN_LOG_NAME_STEM=export) > /dev/null
	@sed -E '/^ *- u_lane1 brb_lane /s/ FS ;/ N ;/' $(SELFTEST_DIR)/top.def > $(SELFTEST_DIR)/lane1_upright.def
	@sed -E '/^ *- u_lane3 brb_lane /s/ FS ;/ S ;/' $(SELFTEST_DIR)/top.def > $(SELFTEST_DIR)/lane3_turned.def
	@sed -E -e 's/\( u_lane2 in_data\[3\] \)/( u_lane2 SWAPPED )/' \
	  -e 's/\( u_lane2 in_data\[4\] \)/( u_lane2 in_data[3] )/' \
	  -e 's/\( u_lane2 SWAPPED \)/( u_lane2 in_data[4] )/' $(SELFTEST_DIR)/top.def > $(SELFTEST_DIR)/lane2_bits_swapped.def
	@sed -E 's/^endmodule/ assign status_busy = in_valid;\nendmodule/' $(abspath $(PIN_MAP_NETLIST)) \
	  > $(SELFTEST_DIR)/lane_wired_through.v
	@cp $(abspath $(METRICS_VIEWS))/brb_lane.lef $(SELFTEST_DIR)/lane_view.lef
	@sed -E 's/^( *)(PIN|END) in_data\[3\] *$$/\1\2 in_data_3/' $(SELFTEST_DIR)/lane_view.lef \
	  > $(SELFTEST_DIR)/lane_view_renamed.lef
	@netlist=$(abspath $(PIN_MAP_NETLIST)); view=$(SELFTEST_DIR)/lane_view.lef; \
	for case in "top.def $$netlist $$view passes 0 faults" \
	    "lane1_upright.def $$netlist $$view fails u_lane1 is R0, target MX" \
	    "lane3_turned.def $$netlist $$view fails u_lane3 orders its pins from west to east unlike u_lane0" \
	    "lane2_bits_swapped.def $$netlist $$view fails u_lane2/in_data\[3\] reaches u_frontend/dispatch_data\[124\]" \
	    "top.def $(SELFTEST_DIR)/lane_wired_through.v $$view fails input in_valid reaches output status_busy" \
	    "top.def $$netlist $(SELFTEST_DIR)/lane_view_renamed.lef fails pin in_data\[3\] of the top's lane is not in"; do \
	  set -- $$case; layout=$$1; lane=$$2; lef=$$3; expected=$$4; shift 4; \
	  inputs="$$layout, $$(basename $$lane), $$(basename $$lef)"; \
	  $(call pin_map_run,$(SELFTEST_DIR)/$$layout,$$lane,$$lef,_selftest) > /dev/null 2>&1 \
	    && outcome=passes || outcome=fails; \
	  if [ $$outcome != $$expected ] || ! grep -q -- "$$*" $(call pin_map_log,_selftest); then \
	    grep "^pin_map" $(call pin_map_log,_selftest); \
	    echo "pin-map-selftest: FAIL $$inputs $$outcome, expected it $$expected with '$$*'"; \
	    exit 1; fi; \
	  echo "pin-map-selftest: $$inputs $$outcome: $$(grep -m1 -- "$$*" $(call pin_map_log,_selftest))"; \
	done
