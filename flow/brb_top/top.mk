# -----------------------------------------------------------------------------
# top.mk  Top-level stages, from partition views to GDS
# -----------------------------------------------------------------------------

TOP_BUILD   := $(BUILD)/brb_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/brb_top/base
TOP_LOGS    := $(TOP_BUILD)/logs/asap7/brb_top/base
# Absolute, as the default partition views that the flow is given
TOP_STANDIN := $(CURDIR)/$(TOP_BUILD)/standin

.PHONY: standin-brb_top synth-brb_top floorplan-brb_top global-place-brb_top \
        place-brb_top repair-brb_top timing-brb_top cts-brb_top global-route-brb_top \
        route-brb_top gds-brb_top route-timing-brb_top

# =============================================================================
# Partition views
# =============================================================================

# The partitions' LEF and Liberty views, and their GDS. A % stands for the
# partition's name. The stand-ins serve until the partitions are routed; the
# routed partitions' own views and GDS are taken with
#   make route-brb_top PARTITION_VIEWS=$PWD/build/%/views
export PARTITION_VIEWS   ?= $(TOP_STANDIN)
export PARTITION_RESULTS ?= $(CURDIR)/$(BUILD)/%/results/asap7/%/base

PARTITIONS := brb_lane brb_frontend

partition_files = $(foreach partition,$(PARTITIONS),$(subst %,$(partition),$1))

top_view_lefs = $(call partition_files,$(PARTITION_VIEWS)/%.lef)
top_view_libs = $(foreach corner,slow fast typical,\
                  $(call partition_files,$(PARTITION_VIEWS)/%_$(corner).lib))
top_view_gds  = $(call partition_files,$(PARTITION_RESULTS)/6_final.gds)

# The routed partitions' views and layouts in this build are named by their
# full paths here. Each waits on the partition's own rule, so that the top
# reads views written from the partition's latest layout, and the hashes of
# the top's stages then tell whether their content changed.
routed_views   := $(CURDIR)/$(BUILD)/%/views
routed_results := $(CURDIR)/$(BUILD)/%/results/asap7/%/base

ifeq ($(PARTITION_VIEWS),$(routed_views))
routed_view_files = $(foreach partition,$(PARTITIONS),$(addprefix $(CURDIR)/$(BUILD)/$(partition)/views/$(partition), \
                      .lef _slow.lib _typical.lib _fast.lib _views.sdc))
$(routed_view_files): $(CURDIR)/%: %
	@test -s $@
endif

define routed_result_rule
$(CURDIR)/$(BUILD)/$1/results/asap7/$1/base/6_final.odb \
$(CURDIR)/$(BUILD)/$1/results/asap7/$1/base/6_final.spef: $(BUILD)/$1/results/asap7/$1/base/6_final.odb
	@test -s $$@
$(CURDIR)/$(BUILD)/$1/results/asap7/$1/base/6_final.gds: $(BUILD)/$1/results/asap7/$1/base/6_final.gds
	@test -s $$@
endef

ifeq ($(PARTITION_RESULTS),$(routed_results))
$(foreach partition,$(PARTITIONS),$(eval $(call routed_result_rule,$(partition))))
endif

# Mean clock arrival at the registers of each routed partition at SS and FF,
# which the tree balances the partitions by. Views in one folder (stand-ins or
# abstracts) have no clock tree, and the tree takes their pins as registers.
ifneq ($(findstring %,$(PARTITION_VIEWS)),)
top_latency := $(TOP_BUILD)/partitions/latency.tcl
export PARTITION_LATENCY := $(CURDIR)/$(top_latency)
endif

latency_run = $(call flow_run,$1,flow/brb_top/partition_latency.tcl, \
                WORK_HOME=$(CURDIR)/$(TOP_BUILD)/partitions/$1 LATENCY_CORNER=$2 \
                LATENCY_DB=$(subst %,$1,$(PARTITION_RESULTS))/6_final.odb \
                LATENCY_SPEF=$(subst %,$1,$(PARTITION_RESULTS))/6_final.spef \
                LATENCY_SDC=$(subst %,$1,$(PARTITION_VIEWS))/$1_views.sdc \
                LATENCY_FILE=$@.new CORE_PERIOD_PS=$(IMPLEMENTATION_PERIOD_PS))

$(TOP_BUILD)/hashes/latency.sha: FORCE
	@$(call hash_inputs,flow/brb_top/partition_latency.tcl)

$(TOP_BUILD)/partitions/latency.tcl: $(TOP_BUILD)/hashes/latency.sha $(top_view_libs) \
                                     $(call partition_files,$(PARTITION_RESULTS)/6_final.odb \
                                       $(PARTITION_RESULTS)/6_final.spef $(PARTITION_VIEWS)/%_views.sdc)
	@mkdir -p $(dir $@)
	@rm -f $@.new
	@$(foreach partition,$(PARTITIONS),$(foreach corner,slow fast,\
	  $(call latency_run,$(partition),$(corner)) > /dev/null || exit 1;))
	@mv $@.new $@
	@cat $@

# =============================================================================
# Stand-in partition views
# =============================================================================

# Port lists of the partitions, read from their RTL
lane_sources     = $(filter %_pkg.sv, rtl/brb_pkg.sv $(wildcard rtl/brb_lane*.sv)) \
                   $(filter-out %_pkg.sv, $(wildcard rtl/brb_lane*.sv)) \
                   rtl/brb_sram_256x128.sv rtl/brb_clock_gate.sv \
                   sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.v
frontend_sources = rtl/brb_pkg.sv $(wildcard rtl/brb_frontend*.sv) \
                   rtl/brb_regfile_128x64.sv rtl/brb_clock_gate.sv \
                   sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v

$(TOP_BUILD)/hashes/standin.sha: FORCE
	@$(call hash_inputs,$(lane_sources) $(frontend_sources) tools/tools.mk flow/brb_top/standin.tcl constraints/brb_top.sdc)

$(TOP_STANDIN)/ports/brb_lane.json: $(TOP_BUILD)/hashes/standin.sha
	@mkdir -p $(dir $@)
	$(call module_ports,brb_lane,$(lane_sources),$@) > $(basename $@).log 2>&1 || \
	  { cat $(basename $@).log; exit 1; }

$(TOP_STANDIN)/ports/brb_frontend.json: $(TOP_BUILD)/hashes/standin.sha
	@mkdir -p $(dir $@)
	$(call module_ports,brb_frontend,$(frontend_sources),$@) > $(basename $@).log 2>&1 || \
	  { cat $(basename $@).log; exit 1; }

standin_views := $(foreach partition,$(PARTITIONS),$(addprefix $(TOP_STANDIN)/$(partition), \
                   .lef _slow.lib _fast.lib _typical.lib))

$(TOP_STANDIN)/brb_lane.lef: $(TOP_STANDIN)/ports/brb_lane.json $(TOP_STANDIN)/ports/brb_frontend.json
	tclsh flow/brb_top/standin.tcl $(TOP_STANDIN)/ports $(TOP_STANDIN)

$(filter-out $(TOP_STANDIN)/brb_lane.lef,$(standin_views)): $(TOP_STANDIN)/brb_lane.lef

standin-brb_top: $(standin_views)

# Abstracts of the partitions' own floorplans, with the budget timing of the
# stand-ins. The top takes them with PARTITION_VIEWS=$(TOP_ABSTRACTS) and a
# die that fits them.
TOP_ABSTRACTS := $(TOP_BUILD)/abstracts

define abstract_rule
$(TOP_ABSTRACTS)/$1.lef: $(BUILD)/$1/results/asap7/$1/base/2_floorplan.odb $(TOP_BUILD)/hashes/abstract.sha
	@mkdir -p $$(dir $$@)
	$$(call flow_run,brb_top,flow/brb_top/abstract.tcl,ABSTRACT_DB=$$(abspath $$<) ABSTRACT_LEF=$$(abspath $$@))
endef
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rule,$(partition))))

$(TOP_ABSTRACTS)/%.lib: $(TOP_STANDIN)/%.lib
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_BUILD)/hashes/abstract.sha: FORCE
	@$(call hash_inputs,flow/brb_top/abstract.tcl)

.PHONY: abstracts-brb_top
abstracts-brb_top: $(foreach partition,$(PARTITIONS),$(addprefix $(TOP_ABSTRACTS)/$(partition), \
                     .lef _slow.lib _fast.lib _typical.lib))

# =============================================================================
# Stage inputs
# =============================================================================

# The partitions' views are inputs like any other file, so new views restart
# the top at the first stage that reads them. Only stand-ins have a rule; a
# routed partition's view that is missing stops make.
top_config           = flow/brb_top/config.mk flow/common/kit.mk flow/common/period.mk tools/estimates.tcl
top_synth_inputs     = $(wildcard rtl/brb_top*.sv) \
                       rtl/brb_pkg.sv rtl/brb_sync.sv \
                       rtl/brb_reset_sync.sv rtl/brb_clock_gate.sv constraints/brb_top.sdc \
                       $(top_config) tools/tools.mk tools/synth.tcl \
                       $(call partition_files,$(PARTITION_VIEWS)/%_slow.lib)
top_floorplan_inputs = $(top_config) constraints/brb_top.sdc \
                       $(addprefix flow/brb_top/, floorplan.tcl pins.tcl pdn.tcl) \
                       flow/common/scan_swap.tcl flow/common/util.tcl $(top_view_lefs)
top_place_inputs     = $(top_config) flow/brb_top/wire_rc.tcl flow/brb_top/port_buffers.tcl \
                       flow/brb_top/scan_stitch.tcl flow/common/util.tcl $(top_view_libs) \
                       flow/common/global_place_post.tcl flow/common/spare_cells.tcl \
                       flow/common/detail_place_post.tcl
top_cts_inputs       = $(top_config) constraints/brb_top.sdc \
                       $(addprefix flow/brb_top/, wire_rc.tcl layer_rc.tcl clock_tree_pre.tcl clock_tree.tcl \
                         clock_balance.tcl port_hold.tcl) flow/common/util.tcl flow/common/clock_gates.tcl $(top_view_libs) \
                       $(top_latency)
top_route_inputs     = $(top_config) $(addprefix flow/brb_top/, wire_rc.tcl layer_rc.tcl port_hold.tcl clock_balance.tcl \
                         global_route_pre.tcl global_route_post.tcl route_balance.tcl route_hold.tcl) \
                         flow/common/extract.tcl
top_gds_inputs       = $(top_config) $(top_view_gds) flow/brb_top/merge_gds.py scripts/gds_time.py

define top_hash_rule
$(TOP_BUILD)/hashes/$1.sha: FORCE $$(top_$1_inputs)
	@$$(call hash_inputs,$$(top_$1_inputs))
endef
$(foreach stage,synth floorplan place cts route gds,$(eval $(call top_hash_rule,$(stage))))

# =============================================================================
# Stages to placement
# =============================================================================

$(TOP_BUILD)/synth/netlist.v: $(TOP_BUILD)/hashes/synth.sha
	@mkdir -p $(TOP_BUILD)/synth
	$(call synthesize,brb_top) CORE_PERIOD_PS=$(IMPLEMENTATION_PERIOD_PS) > $(TOP_BUILD)/synth/synth.log 2>&1 || \
	  { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(TOP_BUILD)/synth/synth.log

$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth/netlist.v
	$(call layout_make,brb_top) do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/hashes/floorplan.sha
	$(call layout_make,brb_top) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/hashes/place.sha
	$(call layout_make,brb_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(call layout_make,brb_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Setup repair on the placed design, ahead of the clock tree
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/3_place.odb
	$(call layout_make,brb_top) do-3_6_place_repair_timing

$(TOP_BUILD)/hashes/timing.sha: FORCE
	@$(call hash_inputs,flow/brb_top/timing.tcl flow/brb_top/wire_rc.tcl)

$(TOP_BUILD)/reports/timing_place.txt: $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/hashes/timing.sha
	$(call flow_run,brb_top,flow/brb_top/timing.tcl,TIMING_DB=$< TIMING_REPORT=$@)

$(TOP_BUILD)/reports/timing_repaired.txt: $(TOP_RESULTS)/3_6_place_repair_timing.odb \
                                          $(TOP_BUILD)/hashes/timing.sha
	$(call flow_run,brb_top,flow/brb_top/timing.tcl,TIMING_DB=$< TIMING_REPORT=$@)

# DEF of the placed top, for the early sign-off run
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(call flow_run,brb_top,flow/common/export.tcl,EXPORT_DB=$< EXPORT_DEF=$@)

# =============================================================================
# Clock tree, routing and GDS
# =============================================================================

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/hashes/cts.sha
	$(call layout_make,brb_top) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/hashes/route.sha
	$(call layout_make,brb_top) do-5_1_grt

# The partitions' branches are balanced again, and hold is mended, on
# sign-off's extraction of the routed top, which writes 5_route.odb in place
# of the flow's copy of 5_3_fillcell.odb
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call layout_make,brb_top) do-5_2_route do-5_3_fillcell do-5_route.sdc
	@rm -f $@ $(TOP_RESULTS)/5_4_balance.odb
	$(call layout_make,brb_top) RUN_SCRIPT=$(CURDIR)/flow/brb_top/route_balance.tcl RUN_LOG_NAME_STEM=route_balance \
	  BALANCE_INPUT=$(CURDIR)/$(TOP_RESULTS)/5_3_fillcell.odb BALANCE_OUTPUT=$(CURDIR)/$(TOP_RESULTS)/5_4_balance.odb \
	  EXTRACT_EXE=$(EXTRACT_EXE) EXTRACT_SCRIPT=$(CURDIR)/flow/common/extract.tcl run
	$(call layout_make,brb_top) RUN_SCRIPT=$(CURDIR)/flow/brb_top/route_hold.tcl RUN_LOG_NAME_STEM=route_hold \
	  HOLD_INPUT=$(CURDIR)/$(TOP_RESULTS)/5_4_balance.odb HOLD_OUTPUT=$(CURDIR)/$@ \
	  EXTRACT_EXE=$(EXTRACT_EXE) EXTRACT_SCRIPT=$(CURDIR)/flow/common/extract.tcl run
	@test -s $@

# The final stage writes the database, the DEF, the netlist and the
# extracted parasitics
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(call layout_make,brb_top) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@test -s $(TOP_RESULTS)/6_final.def && test -s $(TOP_RESULTS)/6_final.v && \
	  test -s $(TOP_RESULTS)/6_final.spef

$(TOP_BUILD)/hashes/extract.sha: FORCE
	@$(call hash_inputs,flow/common/extract.tcl)

$(TOP_RESULTS)/6_final_rcx.spef: $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/hashes/extract.sha
	$(call extract_run,brb_top,$(TOP_RESULTS))

# The partitions' GDS are merged with the top's own layout, each cell once
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/hashes/gds.sha
	$(call layout_make,brb_top) do-gds
	@grep -E "ERROR|All LEF cells|orphan" $(TOP_LOGS)/6_1_merge.log || true
	$(PYTHON_EXE) flow/brb_top/merge_gds.py --top $(TOP_RESULTS)/6_1_merged.gds \
	  $(addprefix --partition ,$(top_view_gds)) --out $@
	python3 scripts/gds_time.py $@

synth-brb_top:        $(TOP_RESULTS)/1_synth.odb
floorplan-brb_top:    $(TOP_RESULTS)/2_floorplan.odb
global-place-brb_top: $(TOP_RESULTS)/3_3_place_gp.odb
place-brb_top:        $(TOP_RESULTS)/3_place.odb
repair-brb_top:       $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.def
timing-brb_top:       $(TOP_BUILD)/reports/timing_place.txt $(TOP_BUILD)/reports/timing_repaired.txt
cts-brb_top:          $(TOP_RESULTS)/4_cts.odb
global-route-brb_top: $(TOP_RESULTS)/5_1_grt.odb
route-brb_top:        $(TOP_RESULTS)/6_final.odb
gds-brb_top:          $(TOP_RESULTS)/6_final.gds

# Setup and hold of the routed top at SS and FF, a session each, with the
# clock arrivals at the top's flip-flops and the partitions' clock pins
route-timing-brb_top: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_rcx.spef
	@for corner in slow fast; do \
	  $(call flow_run,brb_top,flow/brb_top/report_corner.tcl,REPORT_CORNER=$$corner \
	    REPORT_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final_rcx.spef \
	    RUN_LOG_NAME_STEM=report_$$corner) > /dev/null || \
	    { tail -20 $(TOP_LOGS)/report_$$corner.log; exit 1; }; \
	  grep -A1 -E "^report_corner|^worst slack|^tns|^clock_balance" $(TOP_LOGS)/report_$$corner.log; \
	done
