# -----------------------------------------------------------------------------
# config.mk  Flow settings of the top level's functional ECO
# -----------------------------------------------------------------------------

ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(ECO_FLOW)/../brb_top/config.mk

# The released top's sources, with the patched copy of each file that the
# ECO's patch changes
ECO_SOURCES ?= $(WORK_HOME)/src
eco_patched  = $(notdir $(wildcard $(ECO_SOURCES)/rtl/*.sv))

export VERILOG_FILES := $(foreach file,$(VERILOG_FILES),\
                          $(if $(filter $(notdir $(file)),$(eco_patched)),$(ECO_SOURCES)/rtl/$(notdir $(file)),$(file)))
