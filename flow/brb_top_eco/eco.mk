# -----------------------------------------------------------------------------
# eco.mk  Metal-only ECO of the top level on release 1.3's spare cells
# -----------------------------------------------------------------------------

ECO_BUILD   := $(BUILD)/brb_top_eco
ECO_RESULTS := $(ECO_BUILD)/results/asap7/brb_top/base
ECO_LOGS    := $(ECO_BUILD)/logs/asap7/brb_top/base
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(TOP_PATCHES) eco/error_mask_rtl.patch eco/error_mask_tb.patch
ECO_RUNS    := $(TOP_BENCH_RUNS) eco/error_mask_runs.txt

.PHONY: eco-sources synth-eco

# =============================================================================
# Patched copy
# =============================================================================

# Release 1.3's patches, then the ECO's, on copies of the files that they name
eco_patched_files = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES) | sort -u)

$(ECO_BUILD)/hashes/sources.sha: FORCE
	@$(call hash_inputs,$(ECO_PATCHES) $(ECO_RUNS) design.json scripts/patched_design.py \
	  $(eco_patched_files))

$(ECO_SOURCES)/design.json: $(ECO_BUILD)/hashes/sources.sha
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@for file in $(eco_patched_files); do \
	  mkdir -p $(ECO_SOURCES)/$$(dirname $$file) && cp $$file $(ECO_SOURCES)/$$file || exit 1; done
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCES) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/patched_design.py --design design.json --sources $(ECO_SOURCES) \
	  $(addprefix --runs ,$(ECO_RUNS)) --out $@

eco-sources: $(ECO_SOURCES)/design.json

$(addprefix $(ECO_SOURCES)/,$(eco_patched_files)): $(ECO_SOURCES)/design.json
	@test -s $@

# =============================================================================
# Synthesis of the patched top
# =============================================================================

# The top's synthesis with the patched register file, on the routed
# partitions' views; its netlist is the reference of the ECO's sign-off
eco_synth_inputs = $(filter-out $(TOP_SOURCES)/% %_slow.lib,$(top_synth_inputs)) flow/brb_top_eco/config.mk \
                   $(addprefix $(ECO_SOURCES)/,$(filter rtl/%,$(eco_patched_files))) \
                   $(call partition_files,$(routed_views)/%_slow.lib)

$(ECO_BUILD)/hashes/synth.sha: FORCE $(ECO_SOURCES)/design.json
	@$(call hash_inputs,$(eco_synth_inputs))

$(ECO_BUILD)/synth/netlist.v: $(ECO_BUILD)/hashes/synth.sha
	@mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,brb_top_eco) PARTITION_VIEWS=$(routed_views) > $(ECO_BUILD)/synth/synth.log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(ECO_BUILD)/synth/synth.log

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_BUILD)/synth/netlist.v
	$(call flow_make,brb_top_eco) PARTITION_VIEWS=$(routed_views) do-yosys

synth-eco: $(ECO_RESULTS)/1_2_yosys.v

# =============================================================================
# Start
# =============================================================================

# Release 1.3's top, built in this build folder on the routed partitions. A
# target of the ECO with the stand-in views would first build another top.
ECO_START := $(TOP_RESULTS)

ifneq ($(filter eco %-eco,$(MAKECMDGOALS)),)
ifneq ($(PARTITION_VIEWS),$(routed_views))
$(error the ECO starts from release 1.3's top on the routed partitions: give PARTITION_VIEWS=$(routed_views))
endif
endif

# A script of the ECO on the flow's settings, logged as logs/.../$1.log
eco_run = $(call flow_run,brb_top_eco,flow/brb_top_eco/$1.tcl,PARTITION_VIEWS=$(routed_views) \
            ECO_START_DB=$(CURDIR)/$(ECO_START)/6_final.odb ECO_GATES=$(CURDIR)/eco/error_mask_gates.txt \
            ECO_RESULTS=$(CURDIR)/$(ECO_RESULTS) ECO_FUNCTIONS=$(CURDIR)/$(ECO_RESULTS)/eco_functions.tcl) > /dev/null || \
          { grep -E "^$1:|ERROR" $(ECO_LOGS)/$1.log | tail -20; exit 1; }; \
          grep -E "^$1: [^v]" $(ECO_LOGS)/$1.log

.PHONY: map-eco route-eco gds-eco route-timing-eco eco

# =============================================================================
# Mapping, routing and splicing
# =============================================================================

$(ECO_BUILD)/hashes/functions.sha: FORCE
	@$(call hash_inputs,flow/brb_top_eco/net_functions.py eco/error_mask_gates.txt)
$(ECO_BUILD)/hashes/map.sha: FORCE
	@$(call hash_inputs,flow/brb_top_eco/spare_map.tcl eco/error_mask_gates.txt)
$(ECO_BUILD)/hashes/route.sha: FORCE
	@$(call hash_inputs,flow/brb_top_eco/route_held.tcl flow/brb_top_eco/config.mk)
$(ECO_BUILD)/hashes/splice.sha: FORCE
	@$(call hash_inputs,flow/brb_top_eco/splice.tcl)

# Nets of the start that carry the functions that the gate file names
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_*.lib*

$(ECO_RESULTS)/eco_functions.tcl: $(ECO_START)/6_final.v $(ECO_BUILD)/hashes/functions.sha
	@mkdir -p $(ECO_RESULTS)
	$(PYTHON_EXE) flow/brb_top_eco/net_functions.py --netlist $< --liberty "$(ECO_LIBERTY)" \
	  --gates eco/error_mask_gates.txt --out $@

# The patched netlist, the assignment of gates to spares (spares.csv) and the
# nets to route
$(ECO_RESULTS)/eco_netlist.odb: $(ECO_START)/6_final.odb $(ECO_RESULTS)/eco_functions.tcl \
                                $(ECO_BUILD)/hashes/map.sha
	@mkdir -p $(ECO_RESULTS)
	@$(call eco_run,spare_map)

$(ECO_RESULTS)/eco_wires.tcl: $(ECO_RESULTS)/eco_netlist.odb $(ECO_BUILD)/hashes/route.sha
	@rm -f $@
	@$(call eco_run,route_held)

# The spliced database takes the place of the flow's filled one, and the
# flow's final report extracts and writes it
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_wires.tcl $(ECO_BUILD)/hashes/splice.sha
	@$(call eco_run,splice)
	cp $(ECO_START)/6_1_fill.sdc $(ECO_START)/6_final.sdc $(ECO_RESULTS)/

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(call flow_make,brb_top_eco) PARTITION_VIEWS=$(routed_views) do-6_report
	@test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.v && \
	  test -s $(ECO_RESULTS)/6_final.spef

$(ECO_BUILD)/hashes/gds.sha: FORCE
	@$(call hash_inputs,$(top_gds_inputs))

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/hashes/gds.sha
	$(call flow_make,brb_top_eco) PARTITION_VIEWS=$(routed_views) do-gds
	$(PYTHON_EXE) flow/brb_top/merge_gds.py --top $(ECO_RESULTS)/6_1_merged.gds \
	  $(addprefix --partition ,$(top_view_gds)) --out $@
	python3 scripts/gds_time.py $@

map-eco:   $(ECO_RESULTS)/eco_netlist.odb
route-eco: $(ECO_RESULTS)/6_final.odb
gds-eco:   $(ECO_RESULTS)/6_final.gds

# Setup and hold of the ECO's top at SS and FF, a session each
route-timing-eco: $(ECO_RESULTS)/6_final.odb
	@for corner in slow fast; do \
	  $(call flow_run,brb_top_eco,flow/brb_top/report_corner.tcl,PARTITION_VIEWS=$(routed_views) \
	    REPORT_CORNER=$$corner RUN_LOG_NAME_STEM=report_$$corner) > /dev/null || \
	    { tail -20 $(ECO_LOGS)/report_$$corner.log; exit 1; }; \
	  grep -A1 -E "^report_corner|^worst slack|^tns" $(ECO_LOGS)/report_$$corner.log; \
	done

eco: gds-eco route-timing-eco
