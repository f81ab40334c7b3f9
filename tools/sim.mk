# -----------------------------------------------------------------------------
# sim.mk  Simulator behind the check targets
# -----------------------------------------------------------------------------

# Called as $(SIMULATE) FILE_LIST TOP PLUSARGS..., with the log on standard
# output
SIMULATE := $(CURDIR)/tools/poppy_run.sh

# The same for gate netlists, with the cells' timing off
SIMULATE_GATES := $(CURDIR)/tools/poppy_gates.sh

# A bench run with a trace module as second top, called as
# $(SIMULATE_TRACE) FILE_LIST TOP TRACE_TOP PLUSARGS...
SIMULATE_TRACE := $(CURDIR)/tools/poppy_trace.sh

# The same for a gate netlist, with the cells' timing off
SIMULATE_GATES_TRACE := $(CURDIR)/tools/poppy_gates_trace.sh
