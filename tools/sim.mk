# -----------------------------------------------------------------------------
# sim.mk  Simulator behind the check targets
# -----------------------------------------------------------------------------

# Called as $(SIMULATE) FILE_LIST TOP, with the log on standard output
SIMULATE := $(CURDIR)/tools/poppy_run.sh
