# -----------------------------------------------------------------------------
# Makefile  Synthesis, layout and checks of Incarnadine-BRB
# -----------------------------------------------------------------------------

THREADS ?= 4
BUILD   := build
LEVELS  := brb_lane brb_frontend

include tools/tools.mk
include flow/common/period.mk
include flow/brb_top/top.mk
include scripts/checks.mk
include scripts/metrics.mk
include scripts/flat_timing.mk
include scripts/correlation.mk
include scripts/handoff.mk
include scripts/sdc_export.mk
include scripts/spare.mk
include scripts/activity.mk
include scripts/register_compare.mk
include scripts/power_estimate.mk
include scripts/power_units.mk

.PHONY: all synth floorplan place early ci-lane
all: place

# =============================================================================
# Stage inputs
# =============================================================================

WRAPPERS := $(addprefix rtl/, brb_sram_256x128.sv brb_regfile_128x64.sv \
              brb_clock_gate.sv brb_sync.sv brb_reset_sync.sv)

rtl_of     = rtl/brb_pkg.sv $(wildcard rtl/$1*.sv) $(WRAPPERS)
config_of  = flow/$1/config.mk flow/common/kit.mk flow/common/period.mk

# The layout stages run at the implementation period, every other session at
# the constraints' own
layout_make = $(call flow_make,$1) CORE_PERIOD_PS=$(IMPLEMENTATION_PERIOD_PS)

# Parasitics of level $1's routed DEF in results folder $2, extracted by
# sign-off's OpenROAD as sign-off extracts them, for the balance after
# routing and the reports
EXTRACT_EXE ?= openroad
extract_run = $(call flow_run,$1,flow/common/extract.tcl,OPENROAD_EXE=$(EXTRACT_EXE) NUM_CORES=1 \
                EXTRACT_DEF=$(CURDIR)/$2/6_final.def EXTRACT_SPEF=$(CURDIR)/$2/6_final_rcx.spef) > /dev/null && \
              test -s $2/6_final_rcx.spef

synth_inputs     = $(call rtl_of,$1) constraints/$1.sdc $(call config_of,$1) \
                   tools/tools.mk tools/synth.tcl
floorplan_inputs = $(call config_of,$1) constraints/$1.sdc \
                   $(wildcard $(addprefix flow/$1/, floorplan.tcl macros.tcl pins.tcl geometry.tcl)) \
                   $(addprefix flow/common/, scan_swap.tcl pdn.tcl util.tcl)
place_inputs     = $(call config_of,$1) flow/common/scan_stitch.tcl flow/common/util.tcl \
                   flow/common/port_registers.tcl $(back_end_settings) \
                   flow/common/global_place_post.tcl flow/common/spare_cells.tcl \
                   flow/common/detail_place_post.tcl
cts_inputs       = $(call config_of,$1) constraints/$1.sdc $(back_end_settings) \
                   $(addprefix flow/common/, clock_tree_pre.tcl clock_tree_post.tcl clock_gates.tcl util.tcl)
route_inputs     = $(call config_of,$1) $(back_end_settings) flow/common/global_route_post.tcl
views_inputs     = constraints/$1.sdc flow/common/views.tcl
extract_inputs   = flow/common/extract.tcl

back_end_settings = flow/common/back_end.mk flow/common/wire_rc.tcl

# Each stage waits on a file that holds the hashes of its inputs. The file is
# rewritten only when a hash changes, so a fresh checkout with new dates
# rebuilds nothing, and an edit restarts the flow at the first stage that
# reads the edited file. Files are named by their path in the checkout, so
# that a checkout at another path rebuilds nothing either.
FORCE:
hash_inputs = mkdir -p $(dir $@) && sha256sum $1 > $@.sums && \
              sed 's|  $(CURDIR)/|  |' $@.sums > $@.new && rm $@.sums && \
              if cmp -s $@.new $@; then rm $@.new; \
              else mv $@.new $@; echo "inputs changed: $@"; fi

# =============================================================================
# Stages of one level
# =============================================================================

define level_rules
$1_results := $(BUILD)/$1/results/asap7/$1/base
$1_reports := $(BUILD)/$1/reports/asap7/$1/base
$1_logs    := $(BUILD)/$1/logs/asap7/$1/base

$(BUILD)/$1/hashes/synth.sha: FORCE
	@$$(call hash_inputs,$(call synth_inputs,$1))
$(BUILD)/$1/hashes/floorplan.sha: FORCE
	@$$(call hash_inputs,$(call floorplan_inputs,$1))
$(BUILD)/$1/hashes/place.sha: FORCE
	@$$(call hash_inputs,$(call place_inputs,$1))
$(BUILD)/$1/hashes/cts.sha: FORCE
	@$$(call hash_inputs,$(call cts_inputs,$1))
$(BUILD)/$1/hashes/route.sha: FORCE
	@$$(call hash_inputs,$(call route_inputs,$1))
$(BUILD)/$1/hashes/views.sha: FORCE
	@$$(call hash_inputs,$(call views_inputs,$1))
$(BUILD)/$1/hashes/extract.sha: FORCE
	@$$(call hash_inputs,$(call extract_inputs,$1))

$(BUILD)/$1/synth/netlist.v: $(BUILD)/$1/hashes/synth.sha
	@mkdir -p $(BUILD)/$1/synth
	$$(call synthesize,$1) CORE_PERIOD_PS=$(IMPLEMENTATION_PERIOD_PS) > $(BUILD)/$1/synth/synth.log 2>&1 || \
	  { tail -30 $(BUILD)/$1/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(BUILD)/$1/synth/synth.log

$$($1_results)/1_synth.odb: $(BUILD)/$1/synth/netlist.v
	$$(call layout_make,$1) do-yosys do-1_synth

$$($1_results)/2_floorplan.odb: $$($1_results)/1_synth.odb $(BUILD)/$1/hashes/floorplan.sha
	$$(call layout_make,$1) do-floorplan

$$($1_results)/3_3_place_gp.odb: $$($1_results)/2_floorplan.odb $(BUILD)/$1/hashes/place.sha
	$$(call layout_make,$1) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($1_results)/3_place.odb: $$($1_results)/3_3_place_gp.odb
	$$(call layout_make,$1) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($1_results)/3_3_place_gp.def: $$($1_results)/3_3_place_gp.odb
	$$(call flow_run,$1,flow/common/export.tcl,EXPORT_DB=$$< EXPORT_DEF=$$@)

$$($1_results)/3_place.def: $$($1_results)/3_place.odb
	$$(call flow_run,$1,flow/common/export.tcl,EXPORT_DB=$$< EXPORT_DEF=$$@)

$$($1_results)/4_cts.odb: $$($1_results)/3_place.odb $(BUILD)/$1/hashes/cts.sha
	$$(call layout_make,$1) do-4_1_cts do-4_cts

$$($1_results)/5_1_grt.odb: $$($1_results)/4_cts.odb $(BUILD)/$1/hashes/route.sha
	$$(call layout_make,$1) do-5_1_grt

$$($1_results)/5_route.odb: $$($1_results)/5_1_grt.odb
	$$(call layout_make,$1) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage writes the database, the DEF, the netlist and the
# extracted parasitics
$$($1_results)/6_final.odb: $$($1_results)/5_route.odb
	$$(call layout_make,$1) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@test -s $$($1_results)/6_final.def && test -s $$($1_results)/6_final.spef

$$($1_results)/6_final_rcx.spef: $$($1_results)/6_final.odb $(BUILD)/$1/hashes/extract.sha
	$$(call extract_run,$1,$$($1_results))

# GDS files carry no write time, so that two builds of one commit give equal
# bytes
$(BUILD)/$1/hashes/gds.sha: FORCE
	@$$(call hash_inputs,scripts/gds_time.py)

$$($1_results)/6_final.gds: $$($1_results)/6_final.odb $(BUILD)/$1/hashes/gds.sha
	$$(call layout_make,$1) do-gds
	python3 scripts/gds_time.py $$@

# The views are made together, and the top's stages wait on each of them
$1_views := $(addprefix $(BUILD)/$1/views/$1, .lef _slow.lib _typical.lib _fast.lib _views.sdc)

$$($1_views) &: $$($1_results)/6_final.odb $(BUILD)/$1/hashes/views.sha
	@for corner in slow typical fast; do \
	  rm -f $(BUILD)/$1/views/$1_$$$$corner.lib; \
	  $(call flow_run,$1,flow/common/views.tcl,VIEW_CORNER=$$$$corner VIEW_DIR=$(CURDIR)/$(BUILD)/$1/views \
	    RUN_LOG_NAME_STEM=views_$$$$corner) > /dev/null; \
	  test -s $(BUILD)/$1/views/$1_$$$$corner.lib || \
	    { tail -20 $$($1_logs)/views_$$$$corner.log; exit 1; }; \
	done
	@for view in $$($1_views); do test -s $$$$view || { echo "views-$1: no $$$$view"; exit 1; }; done

.PHONY: synth-$1 floorplan-$1 global-place-$1 place-$1 cts-$1 global-route-$1 \
        route-$1 gds-$1 views-$1 route-timing-$1 \
        check-$1 floorplan-check-$1 timing-$1 equivalence-$1 early-$1
synth-$1: $$($1_results)/1_synth.odb
floorplan-$1: $$($1_results)/2_floorplan.odb
global-place-$1: $$($1_results)/3_3_place_gp.odb
place-$1: $$($1_results)/3_place.odb
cts-$1: $$($1_results)/4_cts.odb
global-route-$1: $$($1_results)/5_1_grt.odb
route-$1: $$($1_results)/5_route.odb
gds-$1: $$($1_results)/6_final.gds
views-$1: $(BUILD)/$1/views/$1.lef

# Setup and hold of the routed partition at SS and FF, a session each
route-timing-$1: $$($1_results)/6_final.odb $$($1_results)/6_final_rcx.spef
	@for corner in slow fast; do \
	  $(call flow_run,$1,flow/common/report_corner.tcl,REPORT_CORNER=$$$$corner \
	    REPORT_SPEF=$(CURDIR)/$$($1_results)/6_final_rcx.spef \
	    RUN_LOG_NAME_STEM=report_$$$$corner) > /dev/null; \
	  grep -A1 -E "^report_corner|^worst slack|^tns" $$($1_logs)/report_$$$$corner.log; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))

# =============================================================================
# Checks
# =============================================================================

# Names that a constraint file gives and the design lacks, and constraints that
# synthesis could not apply
UNMATCHED := \[WARNING STA-[0-9]+\].*(not found|does nothing)|\[SDC-002\]

CHECK_MODES := flow func shift capture

define check_rules
check-$1: $$($1_results)/3_place.odb
	@for mode in $(CHECK_MODES); do \
	  $(call flow_run,$1,flow/common/check_flow.tcl,CHECK_DB=$(CURDIR)/$$< CHECK_MODE=$$$$mode \
	    RUN_LOG_NAME_STEM=check_flow_$$$$mode) > /dev/null || \
	  { grep "check_flow" $$($1_logs)/check_flow_$$$$mode.log; exit 1; }; \
	  grep "check_flow: mode" $$($1_logs)/check_flow_$$$$mode.log; \
	done
	@if grep -E "$(UNMATCHED)" $(BUILD)/$1/synth/synth.log $$($1_logs)/1_synth.log \
	    $(foreach mode,$(CHECK_MODES),$$($1_logs)/check_flow_$(mode).log); then \
	  echo "check-$1: constraints name objects that the design lacks"; exit 1; fi

floorplan-check-$1: $$($1_results)/3_place.odb
	@$(call flow_run,$1,scripts/check_floorplan.tcl,CHECK_DB=$(CURDIR)/$$< \
	  CHECK_TARGETS=$(CURDIR)/flow/$1/targets.tcl) > /dev/null; status=$$$$?; \
	grep "check_floorplan" $$($1_logs)/check_floorplan.log; exit $$$$status

timing-$1: $$($1_results)/3_place.odb
	@$(call flow_run,$1,flow/common/report_timing.tcl,REPORT_DB=$(CURDIR)/$$< \
	  REPORT_SDC=$(CURDIR)/$$($1_results)/3_place.sdc) > /dev/null
	@grep -A14 "^worst slack" $$($1_logs)/report_timing.log

equivalence-$1: $$($1_results)/3_place.odb
	@mkdir -p $(call equivalence_dir,$1)
	$(call equivalence_reference,$1) > $(call equivalence_dir,$1)/reference.log 2>&1 || \
	  { tail -20 $(call equivalence_dir,$1)/reference.log; exit 1; }
	$(call equivalence_netlist,$1,$(CURDIR)/$$($1_results)/1_synth.odb,synthesized.v) > /dev/null
	$(call equivalence_netlist,$1,$(CURDIR)/$$<,placed.v) > /dev/null
	@$$(call equivalence_run,$1)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# =============================================================================
# Sign-off, early
# =============================================================================

# Levels whose early run reads their placed DEF; the others are judged on their
# synthesized netlist, without taps
EARLY_PLACED ?= brb_lane

early_input = $(if $(filter $1,$(EARLY_PLACED)),$($1_results)/3_place.def,$($1_results)/1_2_yosys.v)

define early_rules
$$($1_results)/1_2_yosys.v: $$($1_results)/1_synth.odb

early-$1: $$(call early_input,$1)
	signoff run signoff/$1.toml --early $$<
endef

$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

early: $(addprefix early-,$(LEVELS))

# =============================================================================
# Sign-off of the function
# =============================================================================

# The specification's limits, the design's description, the bench and its
# line and branch coverage at every level; the mutants over the whole design
# at the top
FUNCTION_CHECKS     := lock,design,bench,coverage
FUNCTION_CHECKS_TOP := lock,design,bench,coverage,mutants

.PHONY: function $(addprefix function-,$(LEVELS) brb_top)
function: $(addprefix function-,brb_top $(LEVELS))

function-brb_top:
	signoff run signoff/brb_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS_TOP) --out $(BUILD)/signoff/brb_top.function

$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$*.function

# The placed top of CI has the stand-in views
early-brb_top: $(TOP_RESULTS)/3_place.def
	signoff run signoff/brb_top.toml --early $< \
	  -D lane_views=$(TOP_BUILD)/standin -D frontend_views=$(TOP_BUILD)/standin

# =============================================================================
# Sign-off
# =============================================================================

# Every level from its sources to GDS, the partitions' views, a whole
# sign-off run of each level (partitions first, then the top) and the
# project's own checks. Each run and check goes on when another fails, and
# the target fails at the end if any did. RECORD=--record renews
# runs/signoff.csv.
SIGNOFF_LEVELS := brb_lane brb_frontend brb_top
SIGNOFF_CHECKS := xcheck sram-model frame-behind frame-behind-selftest scan-shift flat-verdict-selftest flat-timing flat-timing-909 flat-timing-router metrics pin-map spare-report spare-report-selftest \
                  spare-report-eco-selftest handoff view-check gating-check gating-check-selftest \
                  gating-check-netlists
SIGNOFF_VIEWS  := $(CURDIR)/$(BUILD)/%/views
RECORD         ?=

.PHONY: signoff signoff-layouts
signoff-layouts: gds-brb_lane gds-brb_frontend views-brb_lane views-brb_frontend
	$(MAKE) --no-print-directory gds-brb_top route-timing-brb_top PARTITION_VIEWS=$(SIGNOFF_VIEWS)

signoff: signoff-layouts
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) $(RECORD) || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PARTITION_VIEWS=$(SIGNOFF_VIEWS) METRICS_VIEWS=$(SIGNOFF_VIEWS) || \
	    { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# =============================================================================
# Layout pictures
# =============================================================================

# The pictures in doc/images are drawn from each level's final GDS: the die
# and its pins, the partitions, the macros with their LEF outlines, the
# level's own logic cells and its signal routes on the layers that --routes
# names (M6 and M7 at the top, M6 in a partition). The level's spare-cell
# clusters are marked in green.
IMAGE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_OPTIONS := --macro-lef $(IMAGE_LEF_DIR)/fakeram_256x128.lef \
                 --macro-lef $(IMAGE_LEF_DIR)/fakeregfile_128x64.lef \
                 --partitions brb_lane,brb_frontend --pins 40,50

# The pictures read the finished build and make nothing: the top's own rule
# would rebuild it on the stand-in views
.PHONY: images
images:
	@for layout in $(foreach level,$(brb_lane_results) $(brb_frontend_results) $(TOP_RESULTS), \
	    $(level)/6_final.gds $(level)/6_final.def); do \
	  test -s $$layout || { echo "images: no $$layout"; exit 1; }; done
	$(PYTHON_EXE) scripts/layout_image.py --gds $(TOP_RESULTS)/6_final.gds $(IMAGE_OPTIONS) \
	  --spare-cells $(TOP_RESULTS)/6_final.def --routes 60,70 --png doc/images/brb_top.png --width 1200
	$(PYTHON_EXE) scripts/layout_image.py --gds $(brb_lane_results)/6_final.gds $(IMAGE_OPTIONS) \
	  --spare-cells $(brb_lane_results)/6_final.def --routes 60 --png doc/images/brb_lane.png --width 500
	$(PYTHON_EXE) scripts/layout_image.py --gds $(brb_frontend_results)/6_final.gds $(IMAGE_OPTIONS) \
	  --spare-cells $(brb_frontend_results)/6_final.def --routes 60 --png doc/images/brb_frontend.png --width 110

# =============================================================================
# Continuous integration
# =============================================================================

# The test command of the README
.PHONY: ci
ci:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory xcheck sram-model frame-behind frame-behind-selftest gating-check \
	  gating-check-selftest flat-verdict-selftest
	$(MAKE) --no-print-directory ci-lane
	$(MAKE) --no-print-directory scan-shift-brb_lane scan-shift-selftest
	$(MAKE) --no-print-directory early early-brb_top


# The lane through placement, its flow and floorplan checks and the proof of
# its placed netlist against the RTL
ci-lane: place-brb_lane
	$(MAKE) --no-print-directory check-brb_lane
	$(MAKE) --no-print-directory floorplan-check-brb_lane
	$(MAKE) --no-print-directory equivalence-brb_lane

# =============================================================================
# Cleaning
# =============================================================================

.PHONY: clean $(addprefix clean-,$(LEVELS))
clean: $(addprefix clean-,$(LEVELS))
$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf $(BUILD)/$*
