# -----------------------------------------------------------------------------
# power_units.mk  Sign-off power of a level by unit and group
# -----------------------------------------------------------------------------

# POWER_SIGNOFF_DIR is the folder of a sign-off run that holds the power check
# (signoff run signoff/LEVEL.toml --only power --out DIR)
POWER_UNITS_DIR := $(BUILD)/power-units
POWER_LEF       := $(FLOW_HOME)/platforms/asap7/lef/*.lef

# Instance powers of run $2 of level $1, written to $3.tsv and $3.rst
power_units_run = python3 scripts/power_units.py --level $1 --instances $2/power/instances.tsv \
                    --totals $2/report.json --netlist $2/layout/final.v --lef "$(POWER_LEF)" \
                    --limits signoff/$1.limits.toml --label "$(POWER_LABEL)" --out $3

POWER_LABEL ?= sign-off power check

define power_units_rules
.PHONY: power-units-$1
power-units-$1:
	@mkdir -p $(POWER_UNITS_DIR)
	@dir=$$(if $$(POWER_SIGNOFF_DIR),$$(POWER_SIGNOFF_DIR),$(BUILD)/signoff/$1); \
	$$(call power_units_run,$1,$$$$dir,$(POWER_UNITS_DIR)/$1)
endef

$(foreach level,$(LEVELS),$(eval $(call power_units_rules,$(level))))

# A copy of a run's instance powers with one instance's total raised by
# 0.1 mW must fail the sum check
POWER_SELFTEST_LEVEL ?= brb_lane

.PHONY: power-units-selftest
power-units-selftest:
	@dir=$(if $(POWER_SIGNOFF_DIR),$(POWER_SIGNOFF_DIR),$(BUILD)/signoff/$(POWER_SELFTEST_LEVEL)); \
	copy=$(POWER_UNITS_DIR)/selftest; rm -rf $$copy && mkdir -p $$copy/power $$copy/layout; \
	cp $$dir/report.json $$copy/ && cp $$dir/layout/final.v $$copy/layout/ || exit 2; \
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && !done && $$6 > 0 { $$6 = $$6 + 1e-4; done = 1 } { print }' \
	  $$dir/power/instances.tsv > $$copy/power/instances.tsv; \
	$(call power_units_run,$(POWER_SELFTEST_LEVEL),$$dir,$$copy/unchanged) > $$copy/unchanged.log; unchanged=$$?; \
	$(call power_units_run,$(POWER_SELFTEST_LEVEL),$$copy,$$copy/changed) > $$copy/changed.log; changed=$$?; \
	grep "^POWER UNITS\|DIFFERS" $$copy/unchanged.log $$copy/changed.log; \
	if [ $$unchanged -eq 0 ] && [ $$changed -eq 1 ] && grep -q "total .*DIFFERS" $$copy/changed.log; then \
	  echo "POWER UNITS SELFTEST PASS: the run passes and the copy with one instance raised fails"; \
	else echo "POWER UNITS SELFTEST FAIL: exits $$unchanged and $$changed"; exit 1; fi
