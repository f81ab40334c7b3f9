# -----------------------------------------------------------------------------
# eco.mk  Functional ECO of the top level, from the released routed top
# -----------------------------------------------------------------------------

ECO_BUILD   := $(BUILD)/brb_top_eco
ECO_RESULTS := $(ECO_BUILD)/results/asap7/brb_top/base
ECO_LOGS    := $(ECO_BUILD)/logs/asap7/brb_top/base
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RUNS    := eco/bench_runs.txt

# The released top is the start: its database and netlists as the top's own
# stages leave them
ECO_START_RESULTS := $(TOP_RESULTS)
ECO_START_NETLIST := $(TOP_BUILD)/synth/netlist.v

# The start is the top built on the routed partitions, so an ECO target with
# the stand-in views would first build another top
ifneq ($(filter eco synth-eco plan-eco route-eco gds-eco route-timing-eco flat-timing-eco scan-shift-eco images \
                %/brb_top_eco/results/% %/brb_top_eco/synth/% %/brb_top_eco/plan.tcl,$(MAKECMDGOALS)),)
ifneq ($(PARTITION_VIEWS),$(routed_views))
$(error the ECO starts from the top on the routed partitions: give PARTITION_VIEWS=$(routed_views))
endif
endif

# The flow's make for the ECO, with the top's settings and the patched copy
eco_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/brb_top_eco/config.mk \
           WORK_HOME=$(CURDIR)/$(ECO_BUILD) \
           ECO_SOURCES=$(CURDIR)/$(ECO_SOURCES) \
           NUM_CORES=$(THREADS) \
           OPENROAD_EXE=$(PNR_EXE) \
           ESTIMATE_TCL=$(TOOLS_DIR)/estimates.tcl

.PHONY: eco-sources synth-eco plan-eco route-eco gds-eco route-timing-eco eco

# =============================================================================
# Patched copy
# =============================================================================

# Each file that a patch names is copied from the checkout and patched there.
# The copy also holds the design description of the patched design.
eco_patched_files = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES) | sort -u)

$(ECO_SOURCES)/design.json: $(ECO_PATCHES) $(ECO_RUNS) design.json flow/brb_top_eco/eco_design.py \
                            $(eco_patched_files)
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@for file in $(eco_patched_files); do \
	  mkdir -p $(ECO_SOURCES)/$$(dirname $$file) && cp $$file $(ECO_SOURCES)/$$file || exit 1; done
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCES) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/brb_top_eco/eco_design.py --design design.json --sources $(ECO_SOURCES) \
	  --runs $(ECO_RUNS) --flow-config flow/brb_top_eco/config.mk --out $@

eco-sources: $(ECO_SOURCES)/design.json

# =============================================================================
# Synthesis of the patched top
# =============================================================================

eco_synth_inputs = $(top_synth_inputs) flow/brb_top_eco/config.mk \
                   $(addprefix $(ECO_SOURCES)/,$(filter rtl/%,$(eco_patched_files)))

$(ECO_BUILD)/hashes/synth.sha: FORCE $(ECO_SOURCES)/design.json
	@$(call hash_inputs,$(eco_synth_inputs))

$(ECO_BUILD)/synth/netlist.v: $(ECO_BUILD)/hashes/synth.sha
	@mkdir -p $(ECO_BUILD)/synth
	$(eco_make) YOSYS_EXE=$(SYNTH_EXE) RUN_YOSYS_ARGS=$(TOOLS_DIR)/synth.tcl \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_EFFORT=medium run-yosys \
	  > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -30 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(ECO_BUILD)/synth/synth.log

synth-eco: $(ECO_BUILD)/synth/netlist.v

# =============================================================================
# Plan
# =============================================================================

ECO_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_lefs    = $(foreach vt,R L SL,$(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(top_view_lefs)
eco_libs    = $(wildcard $(foreach vt,RVT LVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib*))

# Like the top's stages, each ECO stage waits on the hashes of its committed
# inputs, so that a fresh checkout over a kept build folder redoes only what
# changed
$(ECO_BUILD)/hashes/plan.sha: FORCE
	@$(call hash_inputs,flow/brb_top_eco/cone_plan.py $(top_view_lefs))

$(ECO_BUILD)/plan.tcl: $(ECO_START_NETLIST) $(ECO_BUILD)/synth/netlist.v $(ECO_BUILD)/hashes/plan.sha
	python3 flow/brb_top_eco/cone_plan.py --start $(ECO_START_NETLIST) --patched $(ECO_BUILD)/synth/netlist.v \
	  $(addprefix --lef ,$(eco_lefs)) $(addprefix --liberty ,$(eco_libs)) \
	  --plan $@ --report $(ECO_BUILD)/plan.txt

plan-eco: $(ECO_BUILD)/plan.tcl

# =============================================================================
# ECO stage, final report and GDS
# =============================================================================

# The stage reads copies of the start's database and constraints, and writes
# the routed and filled database in place of the flow's routing stage
eco_stage_inputs = flow/brb_top_eco/eco.tcl flow/brb_top_eco/config.mk $(top_route_inputs)

$(ECO_BUILD)/hashes/eco.sha: FORCE
	@$(call hash_inputs,$(eco_stage_inputs))

$(ECO_RESULTS)/5_route.odb: $(ECO_START_RESULTS)/6_final.odb $(ECO_BUILD)/plan.tcl $(ECO_BUILD)/hashes/eco.sha
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	@rm -f $@
	$(eco_make) RUN_SCRIPT=$(CURDIR)/flow/brb_top_eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_PLAN=$(CURDIR)/$(ECO_BUILD)/plan.tcl ECO_FLOW=$(CURDIR)/flow/brb_top_eco run > /dev/null || \
	  { tail -30 $(ECO_LOGS)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_LOGS)/eco.log
	@test -s $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(eco_make) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.v && \
	  test -s $(ECO_RESULTS)/6_final.spef

$(ECO_BUILD)/hashes/gds.sha: FORCE
	@$(call hash_inputs,$(top_gds_inputs) flow/brb_top/merge_gds.py)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/hashes/gds.sha
	$(eco_make) do-gds
	$(PYTHON_EXE) flow/brb_top/merge_gds.py --top $(ECO_RESULTS)/6_1_merged.gds \
	  $(addprefix --partition ,$(top_view_gds)) --out $@

route-eco: $(ECO_RESULTS)/6_final.odb
gds-eco:   $(ECO_RESULTS)/6_final.gds

route-timing-eco: $(ECO_RESULTS)/6_final.odb
	@for corner in slow fast; do \
	  $(eco_make) RUN_SCRIPT=$(CURDIR)/flow/brb_top/report_corner.tcl REPORT_CORNER=$$corner \
	    RUN_LOG_NAME_STEM=report_$$corner run > /dev/null || \
	    { tail -20 $(ECO_LOGS)/report_$$corner.log; exit 1; }; \
	  grep -A1 -E "^report_corner|^worst slack|^tns|^clock_balance" $(ECO_LOGS)/report_$$corner.log; \
	done

eco: gds-eco route-timing-eco

# =============================================================================
# Checks of the ECO
# =============================================================================

# Flat timing and the scan shift, as for the released top, with the ECO's top
# in place of the released one and folders of their own
ECO_FLAT_DIR := $(BUILD)/flat_eco
ECO_SCAN_DIR := $(BUILD)/scan_eco

.PHONY: flat-timing-eco scan-shift-eco
flat-timing-eco: $(ECO_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_FLAT_DIR) \
	  FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_RESULTS)/6_final.spef

scan-shift-eco: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(ECO_SCAN_DIR)
	@$(MAKE) --no-print-directory scan-shift-brb_top SCAN_DIR=$(ECO_SCAN_DIR) \
	  SCAN_LAYOUT_brb_top=$(ECO_RESULTS)/6_final.odb

# Both partitions in the ECO's assembly and in the released top's, cell for
# cell, against their own GDS, with the hashes that both sign-off runs read
ECO_ASSEMBLY_DIR := $(BUILD)/checks/eco-assembly
eco_assembly_run = $(PYTHON_EXE) scripts/assembly_check.py \
                     --assembly $(ECO_RESULTS)/6_final.gds --assembly $(TOP_RESULTS)/6_final.gds \
                     $(addprefix --partition ,$1) $2

.PHONY: eco-assembly eco-assembly-selftest
eco-assembly:
	@$(call eco_assembly_run,$(call partition_files,$(BUILD)/%/results/asap7/%/base/6_final.gds),\
	  --report $(BUILD)/signoff/brb_top/report.json --report $(BUILD)/signoff/brb_top_eco/report.json)

# The same check with one partition's GDS damaged must fail
eco-assembly-selftest:
	@mkdir -p $(ECO_ASSEMBLY_DIR)
	@$(PYTHON_EXE) tests/damage_gds.py $(brb_frontend_results)/6_final.gds $(ECO_ASSEMBLY_DIR)/brb_frontend.gds
	@if $(call eco_assembly_run,$(brb_lane_results)/6_final.gds $(ECO_ASSEMBLY_DIR)/brb_frontend.gds); then \
	  echo "eco-assembly-selftest: FAIL, the damaged partition passed"; exit 1; \
	else \
	  echo "eco-assembly-selftest: pass, the damaged partition failed"; fi
