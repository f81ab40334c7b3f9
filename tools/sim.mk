# -----------------------------------------------------------------------------
# sim.mk  Simulator behind the check targets
# -----------------------------------------------------------------------------

# Called as $(SIMULATE) FILE_LIST TOP, with the log on standard output
SIMULATE := $(CURDIR)/tools/poppy_run.sh

# The same for gate netlists, with the cells' timing off
SIMULATE_GATES := $(CURDIR)/tools/poppy_gates.sh
