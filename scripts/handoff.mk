# -----------------------------------------------------------------------------
# handoff.mk  Views, tables and manifest for chip integration
# -----------------------------------------------------------------------------

# Everything is read from the finished build in BUILD and from FLAT_DIR, and
# nothing is made there: a missing input stops the hand-off
HANDOFF_DIR ?= $(BUILD)/handoff

HANDOFF_LEVELS     := brb_top brb_lane brb_frontend
HANDOFF_PARTITIONS := brb_lane brb_frontend
HANDOFF_CORNERS    := slow fast typical

handoff_out     = $(abspath $(HANDOFF_DIR))
handoff_work    = $(handoff_out)/work
handoff_build   = $(abspath $(BUILD))
handoff_results = $(handoff_build)/$1/results/asap7/$1/base
handoff_views   = $(handoff_build)/$1/views
handoff_spef    = $(handoff_build)/signoff/$1/parasitics/$2.spef
handoff_flat    = $(abspath $(FLAT_DIR))
handoff_rows    = $(handoff_work)/rows.txt

.PHONY: handoff handoff-inputs views-brb_top pin-tables

# =============================================================================
# Top-level views
# =============================================================================

# One session a corner, on the top's final database and parasitics, with the
# routed partitions' views of the same corner
top_view_dir    = $(handoff_work)/views
top_view_db     = $(call handoff_results,brb_top)/6_final.odb
top_view_spef   = $(call handoff_results,brb_top)/6_final.spef
top_view_log    = $(handoff_work)/brb_top/logs/asap7/brb_top/base/views_$1.log
top_view_inputs = $(top_view_db) $(top_view_spef) constraints/brb_top.sdc flow/brb_top/views.tcl \
                  $(foreach partition,$(HANDOFF_PARTITIONS),$(call handoff_views,$(partition))/$(partition).lef \
                    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(partition))/$(partition)_$(corner).lib))

$(top_view_dir)/brb_top.lef: $(top_view_inputs)
	@mkdir -p $(top_view_dir)
	@rm -f $@
	@for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(top_view_dir)/brb_top_$$corner.lib; \
	  $(call flow_run,brb_top,flow/brb_top/views.tcl,WORK_HOME=$(handoff_work)/brb_top \
	    PARTITION_VIEWS=$(handoff_build)/%/views VIEW_CORNER=$$corner VIEW_DIR=$(top_view_dir) \
	    VIEW_DB=$(top_view_db) VIEW_SPEF=$(top_view_spef) VIEW_SDC=$(CURDIR)/constraints/brb_top.sdc \
	    RUN_LOG_NAME_STEM=views_$$corner) > /dev/null; \
	  test -s $(top_view_dir)/brb_top_$$corner.lib || \
	    { tail -20 $(call top_view_log,$$corner); echo "views-brb_top: no $$corner view"; exit 1; }; \
	  echo "views-brb_top: $(top_view_dir)/brb_top_$$corner.lib"; \
	done
	@test -s $@ || { echo "views-brb_top: no LEF written"; exit 1; }

views-brb_top: $(top_view_dir)/brb_top.lef

# =============================================================================
# Pin maps
# =============================================================================

pin_table_files = $(foreach partition,$(HANDOFF_PARTITIONS),$(handoff_work)/pins/$(partition).csv)

$(firstword $(pin_table_files)): $(top_view_db) scripts/pin_table.tcl
	@mkdir -p $(dir $@)
	@rm -f $(pin_table_files)
	@$(call flow_run,brb_top,scripts/pin_table.tcl,WORK_HOME=$(handoff_work)/brb_top \
	  PARTITION_VIEWS=$(handoff_build)/%/views PIN_TABLE_DB=$(top_view_db) \
	  PIN_TABLE_DIR=$(handoff_work)/pins PIN_TABLE_MASTERS="$(HANDOFF_PARTITIONS)") > /dev/null; \
	grep "^pin_table" $(handoff_work)/brb_top/logs/asap7/brb_top/base/pin_table.log
	@for table in $(pin_table_files); do \
	  test -s $$table || { echo "pin-tables: no $$table"; exit 1; }; done

$(wordlist 2,$(words $(pin_table_files)),$(pin_table_files)): $(firstword $(pin_table_files))

pin-tables: $(pin_table_files)

# =============================================================================
# Files taken as they are
# =============================================================================

# Three words a file: its name in the hand-off folder, the make target that
# made it and its source. Committed sources have the target none.
handoff_copies = \
  brb_top.gds gds-brb_top $(call handoff_results,brb_top)/6_final.gds \
  lef/brb_top.lef views-brb_top $(top_view_dir)/brb_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/brb_top_$(corner).lib views-brb_top $(top_view_dir)/brb_top_$(corner).lib) \
  sdc/brb_top_views.sdc views-brb_top $(top_view_dir)/brb_top_views.sdc \
  $(foreach partition,$(HANDOFF_PARTITIONS), \
    lef/$(partition).lef views-$(partition) $(call handoff_views,$(partition))/$(partition).lef \
    $(foreach corner,$(HANDOFF_CORNERS), \
      lib/$(partition)_$(corner).lib views-$(partition) $(call handoff_views,$(partition))/$(partition)_$(corner).lib) \
    sdc/$(partition)_views.sdc views-$(partition) $(call handoff_views,$(partition))/$(partition)_views.sdc \
    pins/$(partition).csv pin-tables $(handoff_work)/pins/$(partition).csv \
    budgets/$(partition)_delays.txt flat-timing $(handoff_flat)/slow/budgets_$(partition).txt) \
  netlist/brb_top.v route-brb_top $(call handoff_results,brb_top)/6_final.v \
  $(foreach partition,$(HANDOFF_PARTITIONS), \
    netlist/$(partition).v gds-$(partition) $(call handoff_results,$(partition))/6_final.v) \
  $(foreach level,$(HANDOFF_LEVELS), \
    $(foreach corner,SS FF,spef/$(level)_$(corner).spef signoff $(call handoff_spef,$(level),$(corner))) \
    sdc/$(level).sdc none $(CURDIR)/constraints/$(level).sdc) \
  timing/summary.txt flat-timing $(handoff_flat)/summary.txt \
  $(foreach corner,slow fast,$(foreach file,summary.txt ports.txt classes.csv, \
    timing/$(if $(filter slow,$(corner)),SS,FF)_$(file) flat-timing $(handoff_flat)/$(corner)/$(file)))

# Every third word, the sources read from the build and the checkout
handoff_sources = $(foreach index,$(shell seq 3 3 $(words $(handoff_copies))),$(word $(index),$(handoff_copies)))
handoff_inputs  = $(filter-out $(handoff_work)/%,$(handoff_sources)) \
                  $(top_view_db) $(top_view_spef) $(handoff_reports) \
                  $(foreach level,$(HANDOFF_LEVELS),$(CURDIR)/signoff/$(level).toml)

# Sign-off's reports list the files that it read with their hashes. Every
# handed-off file among them must be unchanged since.
handoff_reports = $(foreach level,$(HANDOFF_LEVELS),$(handoff_build)/signoff/$(level)/report.json)

# =============================================================================
# Hand-off
# =============================================================================

# The inputs are checked before any step, so that a missing one stops the
# hand-off at once with every missing file named
.NOTPARALLEL: handoff
handoff: handoff-inputs views-brb_top pin-tables
	@printf '%s %s %s\n' $(handoff_copies) > $(handoff_rows)
	@for level in $(HANDOFF_LEVELS); do \
	  tclsh scripts/handoff.tcl modes $$level signoff/$$level.toml $(handoff_work)/sdc $(handoff_rows) || exit 1; \
	done
	@for partition in $(HANDOFF_PARTITIONS); do \
	  tclsh scripts/handoff.tcl budgets $$partition signoff/$$partition.toml $(handoff_work)/budgets \
	    $(handoff_rows) || exit 1; \
	done
	@tclsh scripts/handoff.tcl collect $(handoff_rows) $(handoff_out) $(CURDIR) $(handoff_build) \
	  $(handoff_reports)

handoff-inputs:
	@mkdir -p $(handoff_work)
	@tclsh scripts/handoff.tcl check $(handoff_inputs)
