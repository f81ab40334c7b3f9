# -----------------------------------------------------------------------------
# power_estimate.mk  Power of a level from a stage's database
# -----------------------------------------------------------------------------

include tools/sim.mk

# STAGE names the database (3_place, 4_cts, 5_route, 6_final). POWER_RESULTS
# reads the databases of another build, which is then not remade.
STAGE         ?= 3_place
POWER_RESULTS ?=
POWER_RUN     ?= 1
POWER_COMPARE ?=
POWER_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Stages after the clock tree time the clocks through it
POWER_PROPAGATED = $(if $(filter 3_% 2_% 1_%,$(STAGE)),0,1)

define power_rules
power_results_$1 = $$(if $$(POWER_RESULTS),$$(POWER_RESULTS),$(BUILD)/$1/results/asap7/$1/base)
power_dir_$1     = $$(if $$(POWER_DIR),$$(POWER_DIR),$(BUILD)/power-estimate/$1/$$(STAGE))

.PHONY: power-estimate-$1
power-estimate-$1: $$(if $$(POWER_RESULTS),,$(BUILD)/$1/results/asap7/$1/base/$$(STAGE).odb)
	@rm -rf $$(power_dir_$1) && mkdir -p $$(power_dir_$1)
	@test -s $$(power_results_$1)/$$(STAGE).odb || { echo "power-estimate-$1: no $$(power_results_$1)/$$(STAGE).odb"; exit 1; }
	@test -s $$(power_results_$1)/$$(STAGE).sdc || { echo "power-estimate-$1: no $$(power_results_$1)/$$(STAGE).sdc"; exit 1; }
	@$$(call flow_run,$1,scripts/power_netlist.tcl,WORK_HOME=$(CURDIR)/$$(power_dir_$1) \
	  POWER_DB=$$(abspath $$(power_results_$1))/$$(STAGE).odb \
	  POWER_NETLIST=$(CURDIR)/$$(power_dir_$1)/netlist.v) > /dev/null
	@test -s $$(power_dir_$1)/netlist.v || { echo "power-estimate-$1: no netlist written"; exit 1; }
	@SIMULATE_GATES_TRACE=$(SIMULATE_GATES_TRACE) python3 scripts/gate_workload.py --design designs/$1.json \
	  --netlist $$(power_dir_$1)/netlist.v --cells $(POWER_CELLS) --run $(POWER_RUN) --out $$(power_dir_$1)
	@$$(call flow_run,$1,scripts/power_estimate.tcl,WORK_HOME=$(CURDIR)/$$(power_dir_$1) \
	  POWER_DB=$$(abspath $$(power_results_$1))/$$(STAGE).odb \
	  POWER_SDC=$$(abspath $$(power_results_$1))/$$(STAGE).sdc POWER_PROPAGATED=$$(POWER_PROPAGATED) \
	  POWER_VCD=$(CURDIR)/$$(power_dir_$1)/workload.vcd \
	  POWER_SCOPE=$$(shell python3 -c "import json; d = json.load(open('designs/$1.json')); \
	    print('/'.join([d['bench']['top']] + d['bench']['instance'].split('.')))") \
	  POWER_OUT=$(CURDIR)/$$(power_dir_$1)) > /dev/null || \
	  { tail -20 $$(power_dir_$1)/logs/asap7/$1/base/power_estimate.log; exit 1; }
	@python3 scripts/power_units.py --level $1 --instances $$(power_dir_$1)/instances.json \
	  --totals $$(power_dir_$1)/groups.json --netlist $$(power_dir_$1)/netlist.v --lef "$$(POWER_LEF)" \
	  --limits signoff/$1.limits.toml --add-to-totals --label "estimate at $$(STAGE)" \
	  $$(if $$(POWER_COMPARE),--compare $$(POWER_COMPARE)) --out $$(power_dir_$1)/units
endef

$(foreach level,$(LEVELS),$(eval $(call power_rules,$(level))))
