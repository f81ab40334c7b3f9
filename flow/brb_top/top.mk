# -----------------------------------------------------------------------------
# top.mk  Top-level stages, from partition views to placement
# -----------------------------------------------------------------------------

TOP_BUILD   := $(BUILD)/brb_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/brb_top/base
TOP_STANDIN := $(TOP_BUILD)/standin

.PHONY: standin-brb_top synth-brb_top floorplan-brb_top global-place-brb_top \
        place-brb_top repair-brb_top timing-brb_top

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

$(TOP_STANDIN)/ports/brb_lane.json: $(lane_sources)
	@mkdir -p $(dir $@)
	yosys -q -l $(basename $@).log -p "read_slang --ignore-assertions $^ --top brb_lane; \
	  blackbox brb_lane; write_json $@"

$(TOP_STANDIN)/ports/brb_frontend.json: $(frontend_sources)
	@mkdir -p $(dir $@)
	yosys -q -l $(basename $@).log -p "read_slang --ignore-assertions $^ --top brb_frontend; \
	  blackbox brb_frontend; write_json $@"

$(TOP_STANDIN)/brb_lane.lib: flow/brb_top/standin.tcl \
                             $(TOP_STANDIN)/ports/brb_lane.json $(TOP_STANDIN)/ports/brb_frontend.json
	tclsh flow/brb_top/standin.tcl $(TOP_STANDIN)/ports $(TOP_STANDIN)

$(TOP_STANDIN)/brb_frontend.lib: $(TOP_STANDIN)/brb_lane.lib

standin-brb_top: $(TOP_STANDIN)/brb_lane.lib

# Abstracts of the partitions' own floorplans, with the budget timing of the
# stand-ins. The top takes them with PARTITION_VIEWS=$(TOP_ABSTRACTS) and a
# die that fits them.
TOP_ABSTRACTS := $(TOP_BUILD)/abstracts

define abstract_rule
$(TOP_ABSTRACTS)/$1.lef: $(BUILD)/$1/results/asap7/$1/base/2_floorplan.odb flow/brb_top/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call flow_run,brb_top,flow/brb_top/abstract.tcl,ABSTRACT_DB=$$(abspath $$<) ABSTRACT_LEF=$$(abspath $$@))
endef
$(foreach partition,brb_lane brb_frontend,$(eval $(call abstract_rule,$(partition))))

$(TOP_ABSTRACTS)/%.lib: $(TOP_STANDIN)/%.lib
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: abstracts-brb_top
abstracts-brb_top: $(addprefix $(TOP_ABSTRACTS)/, brb_lane.lef brb_lane.lib \
                                                  brb_frontend.lef brb_frontend.lib)

# =============================================================================
# Stages
# =============================================================================

top_synth_inputs     = $(wildcard rtl/brb_top*.sv) rtl/brb_pkg.sv rtl/brb_sync.sv \
                       rtl/brb_reset_sync.sv rtl/brb_clock_gate.sv constraints/brb_top.sdc \
                       flow/brb_top/config.mk flow/common/kit.mk tools/tools.mk tools/synth.tcl \
                       flow/brb_top/standin.tcl
top_floorplan_inputs = flow/brb_top/config.mk flow/common/kit.mk constraints/brb_top.sdc \
                       $(addprefix flow/brb_top/, floorplan.tcl pins.tcl pdn.tcl) \
                       flow/common/scan_swap.tcl flow/common/util.tcl
top_place_inputs     = flow/brb_top/config.mk flow/common/kit.mk flow/brb_top/wire_rc.tcl \
                       flow/brb_top/scan_stitch.tcl flow/common/util.tcl

$(TOP_BUILD)/hashes/synth.sha: FORCE
	@$(call hash_inputs,$(top_synth_inputs))
$(TOP_BUILD)/hashes/floorplan.sha: FORCE
	@$(call hash_inputs,$(top_floorplan_inputs))
$(TOP_BUILD)/hashes/place.sha: FORCE
	@$(call hash_inputs,$(top_place_inputs))

$(TOP_BUILD)/synth/netlist.v: $(TOP_BUILD)/hashes/synth.sha $(TOP_STANDIN)/brb_lane.lib
	@mkdir -p $(TOP_BUILD)/synth
	$(call synthesize,brb_top) > $(TOP_BUILD)/synth/synth.log 2>&1 || \
	  { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(TOP_BUILD)/synth/synth.log

$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth/netlist.v
	$(call flow_make,brb_top) do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/hashes/floorplan.sha
	$(call flow_make,brb_top) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/hashes/place.sha
	$(call flow_make,brb_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(call flow_make,brb_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Setup repair on the placed design, ahead of the clock tree
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/3_place.odb
	$(call flow_make,brb_top) do-3_6_place_repair_timing

$(TOP_BUILD)/reports/timing_place.txt: $(TOP_RESULTS)/3_place.odb flow/brb_top/timing.tcl \
                                       flow/brb_top/wire_rc.tcl
	$(call flow_run,brb_top,flow/brb_top/timing.tcl,TIMING_DB=$< TIMING_REPORT=$@)

$(TOP_BUILD)/reports/timing_repaired.txt: $(TOP_RESULTS)/3_6_place_repair_timing.odb \
                                          flow/brb_top/timing.tcl flow/brb_top/wire_rc.tcl
	$(call flow_run,brb_top,flow/brb_top/timing.tcl,TIMING_DB=$< TIMING_REPORT=$@)

# DEF of the placed top, for the early sign-off run
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(call flow_run,brb_top,flow/common/export.tcl,EXPORT_DB=$< EXPORT_DEF=$@)

synth-brb_top:        $(TOP_RESULTS)/1_synth.odb
floorplan-brb_top:    $(TOP_RESULTS)/2_floorplan.odb
global-place-brb_top: $(TOP_RESULTS)/3_3_place_gp.odb
place-brb_top:        $(TOP_RESULTS)/3_place.odb
repair-brb_top:       $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.def
timing-brb_top:       $(TOP_BUILD)/reports/timing_place.txt $(TOP_BUILD)/reports/timing_repaired.txt
