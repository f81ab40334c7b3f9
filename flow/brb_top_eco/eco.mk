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
