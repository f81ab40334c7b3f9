# -----------------------------------------------------------------------------
# handoff.mk  Views, tables and manifest for chip integration
# -----------------------------------------------------------------------------

# Everything is read from the finished build in BUILD and from FLAT_DIR, and
# nothing is made there: a missing input stops the hand-off
HANDOFF_DIR ?= $(BUILD)/handoff

HANDOFF_LEVELS     := brb_top brb_lane brb_frontend
HANDOFF_PARTITIONS := brb_lane brb_frontend
HANDOFF_CORNERS    := slow fast typical

# The top's build folder and sign-off run
HANDOFF_TOP_BUILD   ?= brb_top
HANDOFF_TOP_SIGNOFF ?= brb_top

handoff_out     = $(abspath $(HANDOFF_DIR))
handoff_work    = $(handoff_out)/work
handoff_build   = $(abspath $(BUILD))
handoff_folder  = $(if $(filter brb_top,$1),$(HANDOFF_TOP_BUILD),$1)
handoff_run     = $(if $(filter brb_top,$1),$(HANDOFF_TOP_SIGNOFF),$1)
handoff_results = $(handoff_build)/$(call handoff_folder,$1)/results/asap7/$1/base
handoff_views   = $(handoff_build)/$1/views
handoff_spef    = $(handoff_build)/signoff/$(call handoff_run,$1)/parasitics/$2.spef
handoff_flat    = $(abspath $(FLAT_DIR))
handoff_rows    = $(handoff_work)/rows.txt

.PHONY: handoff handoff-inputs views-brb_top pin-tables

# =============================================================================
# Top-level views
# =============================================================================

# One session a corner, on the top's final database and sign-off's parasitics
# of the corner, with the routed partitions' views of the same corner, so that
# the arcs agree with the top's sign-off figures
top_view_dir    = $(handoff_work)/views
top_view_db     = $(call handoff_results,brb_top)/6_final.odb
top_view_spef   = $(foreach name,SS FF TT,$(call handoff_spef,brb_top,$(name)))
top_view_log    = $(handoff_work)/brb_top/logs/asap7/brb_top/base/views_$1.log
top_view_inputs = $(top_view_db) $(top_view_spef) $(handoff_work)/hashes/views.sha \
                  $(foreach partition,$(HANDOFF_PARTITIONS),$(call handoff_views,$(partition))/$(partition).lef \
                    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(partition))/$(partition)_$(corner).lib))

$(handoff_work)/hashes/views.sha: FORCE
	@$(call hash_inputs,constraints/brb_top.sdc flow/brb_top/views.tcl)

$(top_view_dir)/brb_top.lef: $(top_view_inputs)
	@mkdir -p $(top_view_dir)
	@rm -f $@
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) name=SS;; fast) name=FF;; *) name=TT;; esac; \
	  rm -f $(top_view_dir)/brb_top_$$corner.lib; \
	  $(call flow_run,brb_top,flow/brb_top/views.tcl,WORK_HOME=$(handoff_work)/brb_top \
	    PARTITION_VIEWS=$(handoff_build)/%/views VIEW_CORNER=$$corner VIEW_DIR=$(top_view_dir) \
	    VIEW_DB=$(top_view_db) VIEW_SPEF=$(call handoff_spef,brb_top,$$name) \
	    VIEW_SDC=$(CURDIR)/constraints/brb_top.sdc RUN_LOG_NAME_STEM=views_$$corner) > /dev/null; \
	  test -s $(top_view_dir)/brb_top_$$corner.lib || \
	    { tail -20 $(call top_view_log,$$corner); echo "views-brb_top: no $$corner view"; exit 1; }; \
	  grep "^views:" $(call top_view_log,$$corner); \
	  echo "views-brb_top: $(top_view_dir)/brb_top_$$corner.lib"; \
	done
	@test -s $@ || { echo "views-brb_top: no LEF written"; exit 1; }

views-brb_top: $(top_view_dir)/brb_top.lef

# =============================================================================
# Top-level views at chip level
# =============================================================================

# The views are checked in a chip-level wrapper against the routed top. Each
# corner times the top with sign-off's parasitics in the func mode, then the
# wrapper with that corner's view. view_compare.tcl then holds setup at SS and
# hold at FF of every port to the top's figure. The target reads only files
# that exist and remakes none, so that it can run on a finished build.
VIEW_CHECK_DIR     ?= $(handoff_work)/view_check
VIEW_CHECK_VIEWS   ?= $(top_view_dir)
VIEW_CHECK_SLOW    ?= $(VIEW_CHECK_VIEWS)/brb_top_slow.lib
VIEW_CHECK_FAST    ?= $(VIEW_CHECK_VIEWS)/brb_top_fast.lib
VIEW_CHECK_LEF     ?= $(VIEW_CHECK_VIEWS)/brb_top.lef

view_check_dir     = $(abspath $(VIEW_CHECK_DIR))
view_check_report  = $(view_check_dir)/$1_$2.txt
view_check_run     = $(call flow_run,brb_top,scripts/view_check.tcl,WORK_HOME=$(view_check_dir)/work \
                       PARTITION_VIEWS=$(handoff_build)/%/views SIGNOFF_MODE=func \
                       VIEW_CHECK_SIDE=$1 VIEW_CHECK_CORNER=$2 VIEW_CHECK_REPORT=$(call view_check_report,$1,$2) \
                       VIEW_CHECK_DB=$(top_view_db) VIEW_CHECK_SPEF=$(call handoff_spef,brb_top,$3) \
                       VIEW_CHECK_LEF=$(abspath $(VIEW_CHECK_LEF)) VIEW_CHECK_LIB=$(abspath $4) \
                       VIEW_CHECK_VERILOG=$(CURDIR)/tests/cases/brb_chip.v \
                       VIEW_CHECK_SDC=$(CURDIR)/$(if $(filter top,$1),constraints/brb_top.sdc,tests/cases/brb_chip.sdc) \
                       VIEW_CHECK_ARRIVALS=$(call view_check_report,top,$2) \
                       RUN_LOG_NAME_STEM=view_check_$1_$2) > /dev/null; \
                     grep "^view_check:" $(view_check_dir)/work/logs/asap7/brb_top/base/view_check_$1_$2.log

.PHONY: view-check view-check-selftest
view-check:
	@rm -rf $(view_check_dir) && mkdir -p $(view_check_dir)
	@$(call view_check_run,top,slow,SS,$(VIEW_CHECK_SLOW))
	@$(call view_check_run,chip,slow,SS,$(VIEW_CHECK_SLOW))
	@$(call view_check_run,top,fast,FF,$(VIEW_CHECK_FAST))
	@$(call view_check_run,chip,fast,FF,$(VIEW_CHECK_FAST))
	@tclsh scripts/view_compare.tcl $(foreach side,top chip,$(foreach corner,slow fast, \
	  $(call view_check_report,$(side),$(corner)))) > $(view_check_dir)/compare.txt; status=$$?; \
	cat $(view_check_dir)/compare.txt; exit $$status

# The same check on a copy of the slow view with one arc damaged must fail
VIEW_CHECK_DAMAGE ?= scale s_axis_tvalid setup_rising 1.2

view-check-selftest:
	@mkdir -p $(view_check_dir)-selftest
	@tclsh tests/damage_view.tcl $(VIEW_CHECK_SLOW) $(view_check_dir)-selftest/brb_top_slow.lib \
	  $(VIEW_CHECK_DAMAGE)
	@if $(MAKE) --no-print-directory view-check VIEW_CHECK_DIR=$(view_check_dir)-selftest/run \
	    VIEW_CHECK_SLOW=$(view_check_dir)-selftest/brb_top_slow.lib; then \
	  echo "view-check-selftest: FAIL, the damaged view passed"; exit 1; \
	else \
	  echo "view-check-selftest: pass, the damaged view failed"; fi

# =============================================================================
# Pin maps
# =============================================================================

pin_table_files = $(foreach partition,$(HANDOFF_PARTITIONS),$(handoff_work)/pins/$(partition).csv)

$(handoff_work)/hashes/pins.sha: FORCE
	@$(call hash_inputs,scripts/pin_table.tcl)

$(firstword $(pin_table_files)): $(top_view_db) $(handoff_work)/hashes/pins.sha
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
handoff_copies = $(handoff_copies_release)

handoff_copies_release = \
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
    sdc/$(level).sdc none $(CURDIR)/constraints/$(level).sdc \
    $(foreach mode,$(SDC_EXPORT_MODES), \
      sdc/$(level)_$(mode).sdc sdc-export-$(level) $(call sdc_export_file,$(level),$(mode))) \
    sdc/$(level)_check.txt sdc-export-$(level) $(call sdc_export_stamp,$(level))) \
  timing/summary.txt flat-timing $(handoff_flat)/summary.txt \
  $(foreach corner,slow fast,$(foreach file,summary.txt ports.txt classes.csv, \
    timing/$(if $(filter slow,$(corner)),SS,FF)_$(file) flat-timing $(handoff_flat)/$(corner)/$(file)))

# Every third word, the sources read from the build and the checkout
handoff_sources = $(foreach index,$(shell seq 3 3 $(words $(handoff_copies))),$(word $(index),$(handoff_copies)))
handoff_inputs  = $(filter-out $(handoff_work)/%,$(handoff_sources)) \
                  $(top_view_db) $(top_view_spef) $(handoff_reports) \
                  $(foreach level,$(HANDOFF_LEVELS),$(CURDIR)/signoff/$(call handoff_run,$(level)).toml)

# Sign-off's reports list the files that it read with their hashes. Every
# handed-off file among them must be unchanged since.
handoff_reports = $(foreach level,$(HANDOFF_LEVELS),$(handoff_build)/signoff/$(call handoff_run,$(level))/report.json)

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

# Once the record that a run with --record renewed is committed, the manifest
# names the commit that holds it
.PHONY: handoff-record
handoff-record:
	@tclsh scripts/handoff.tcl record $(handoff_out)/manifest.csv $(CURDIR)
