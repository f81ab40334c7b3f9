# -----------------------------------------------------------------------------
# sdc_export.mk  Sign-off modes' constraints as plain SDC
# -----------------------------------------------------------------------------

# Each level's constraints are read in each sign-off mode on its routed
# database with sign-off's SS parasitics, after the tree as sign-off reads
# them, and written as the timer holds them. A second session reads the
# written file alone and must find the same port slacks.
SDC_EXPORT_MODES := func shift capture

.PHONY: sdc-export sdc-export-selftest $(addprefix sdc-export-,$(HANDOFF_LEVELS))

sdc_export_dir     = $(handoff_work)/sdc
sdc_export_file    = $(sdc_export_dir)/$1_$2.sdc
sdc_export_stamp   = $(sdc_export_dir)/$1.check
sdc_export_logs    = $(handoff_work)/$1/logs/asap7/$1/base
sdc_export_scripts = $(addprefix scripts/, sdc_export.tcl sdc_check.tcl sdc_ports.tcl sdc_compare.tcl)

# The top's constraints derate the memories inside the partitions where
# their views are loaded, as sign-off and flat timing load them
SDC_EXPORT_LIBS_brb_top := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                           $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

sdc_export_inputs = $(call handoff_results,$1)/6_final.odb $(call handoff_spef,$1,SS) \
                    constraints/$1.sdc $(sdc_export_scripts) \
                    $(if $(filter brb_top,$1),$(foreach partition,$(HANDOFF_PARTITIONS), \
                      $(call handoff_views,$(partition))/$(partition)_slow.lib))

# One flow session of level $1 with script $2, logged as $3, variables $4
sdc_export_run = $(call flow_run,$1,$2,WORK_HOME=$(handoff_work)/$1 \
                   PARTITION_VIEWS=$(handoff_build)/%/views \
                   SDC_EXPORT_DB=$(call handoff_results,$1)/6_final.odb \
                   SDC_EXPORT_SPEF=$(call handoff_spef,$1,SS) \
                   SDC_EXPORT_LIBS="$(SDC_EXPORT_LIBS_$1)" \
                   RUN_LOG_NAME_STEM=$3 $4) > /dev/null

# Export, check session and comparison of level $1 in mode $2; the shell
# variable status is set to 1 on a failure
sdc_export_mode = \
  $(call sdc_export_run,$1,scripts/sdc_export.tcl,sdc_export_$2,SDC_EXPORT_MODE=$2 \
    SDC_EXPORT_SDC=$(CURDIR)/constraints/$1.sdc SDC_EXPORT_FILE=$(call sdc_export_file,$1,$2) \
    SDC_EXPORT_SLACKS=$(sdc_export_dir)/$1_$2.committed.txt) || status=1; \
  $(call sdc_export_run,$1,scripts/sdc_check.tcl,sdc_check_$2,SDC_CHECK_FILE=$(call sdc_export_file,$1,$2) \
    SDC_CHECK_SLACKS=$(sdc_export_dir)/$1_$2.written.txt) || status=1; \
  grep -h "^sdc_export: .* in \|^sdc_check: .* in " $(call sdc_export_logs,$1)/sdc_export_$2.log \
    $(call sdc_export_logs,$1)/sdc_check_$2.log; \
  tclsh scripts/sdc_compare.tcl "$1 $2" $(call sdc_export_file,$1,$2) \
    $(sdc_export_dir)/$1_$2.committed.txt $(call sdc_export_logs,$1)/sdc_export_$2.log \
    $(sdc_export_dir)/$1_$2.written.txt $(call sdc_export_logs,$1)/sdc_check_$2.log \
    > $(sdc_export_dir)/$1_$2.check.txt || status=1; \
  cat $(sdc_export_dir)/$1_$2.check.txt

# =============================================================================
# Export and check
# =============================================================================

# The build's files are checked by the recipe and are never prerequisites,
# because the Makefile's own rules would rebuild them where BUILD is given as
# an absolute path. The stamp is written only when every mode passed.
define sdc_export_rules
sdc-export-$1:
	@mkdir -p $(sdc_export_dir)
	@rm -f $(call sdc_export_stamp,$1) $(sdc_export_dir)/$1_*
	@tclsh scripts/handoff.tcl check $(call sdc_export_inputs,$1)
	@status=0; start=$$$$(date +%s); \
	for mode in $(SDC_EXPORT_MODES); do \
	  $(call sdc_export_mode,$1,$$$$mode); \
	done; \
	echo "sdc-export-$1: $(words $(SDC_EXPORT_MODES)) modes in $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ]; then echo "sdc-export-$1: FAIL"; exit 1; fi
	@cat $(foreach mode,$(SDC_EXPORT_MODES),$(sdc_export_dir)/$1_$(mode).check.txt) > $(call sdc_export_stamp,$1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call sdc_export_rules,$(level))))

sdc-export: $(addprefix sdc-export-,$(HANDOFF_LEVELS))

# The hand-off takes the written files from the work folder
handoff: sdc-export

# =============================================================================
# Damaged inputs
# =============================================================================

# The lane's func file with one fault each must fail the check: an input
# delay changed by 1 ps, a port's delays removed, the helper sourced, a line
# that is no SDC, and a port name that the design lacks
sdc_selftest_dir  = $(handoff_work)/sdc-selftest
sdc_selftest_from = $(call sdc_export_file,brb_lane,func)
SDC_SELFTEST_CASES := delay port helper line name

sdc_selftest_damage_delay  = sed '0,/^set_input_delay 820\.000000 /s//set_input_delay 821.000000 /'
sdc_selftest_damage_port   = sed '/get_ports {out_credit}\]$$/{/_delay /d}'
sdc_selftest_damage_helper = sed '1i source /opt/signoff/sdc.tcl'
sdc_selftest_damage_line   = sed '$$a set_budget_margin 5.0 [get_ports {in_valid}]'
sdc_selftest_damage_name   = sed '/^set_load /s/\[get_ports {status_busy}\]$$/[get_ports {status_idle}]/'

sdc-export-selftest: sdc-export-brb_lane
	@rm -rf $(sdc_selftest_dir)
	@mkdir -p $(sdc_selftest_dir)
	@status=0; for damage in $(SDC_SELFTEST_CASES); do \
	  damaged=$(sdc_selftest_dir)/brb_lane_func_$$damage.sdc; \
	  case $$damage in \
	    delay)  $(sdc_selftest_damage_delay) $(sdc_selftest_from) > $$damaged ;; \
	    port)   $(sdc_selftest_damage_port) $(sdc_selftest_from) > $$damaged ;; \
	    helper) $(sdc_selftest_damage_helper) $(sdc_selftest_from) > $$damaged ;; \
	    line)   $(sdc_selftest_damage_line) $(sdc_selftest_from) > $$damaged ;; \
	    name)   $(sdc_selftest_damage_name) $(sdc_selftest_from) > $$damaged ;; \
	  esac; \
	  if cmp -s $$damaged $(sdc_selftest_from); then \
	    echo "sdc-export-selftest: $$damage left the file unchanged"; status=1; continue; fi; \
	  diff $(sdc_selftest_from) $$damaged | head -4; \
	  $(call sdc_export_run,brb_lane,scripts/sdc_check.tcl,sdc_selftest_$$damage,SDC_CHECK_FILE=$$damaged \
	    SDC_CHECK_SLACKS=$(sdc_selftest_dir)/$$damage.written.txt); \
	  if tclsh scripts/sdc_compare.tcl "brb_lane func, $$damage damaged" $$damaged \
	       $(sdc_export_dir)/brb_lane_func.committed.txt \
	       $(call sdc_export_logs,brb_lane)/sdc_export_func.log \
	       $(sdc_selftest_dir)/$$damage.written.txt \
	       $(call sdc_export_logs,brb_lane)/sdc_selftest_$$damage.log > $(sdc_selftest_dir)/$$damage.txt; then \
	    echo "sdc-export-selftest: $$damage passed the check"; status=1; \
	  else \
	    grep -E "FAULT|FAIL" $(sdc_selftest_dir)/$$damage.txt | head -6; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "sdc-export-selftest: FAIL"; exit 1; fi; \
	echo "sdc-export-selftest: PASS, each of $(words $(SDC_SELFTEST_CASES)) damaged files failed the check"
