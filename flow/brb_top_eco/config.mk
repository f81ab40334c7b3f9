# -----------------------------------------------------------------------------
# config.mk  Flow settings of the top level's metal-only ECO
# -----------------------------------------------------------------------------

ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The released top's settings, with the ECO's patched copy of the register
# file in place of release 1.3's
TOP_SOURCES := $(abspath $(ECO_FLOW)/../..)/build/brb_top_eco/src

include $(ECO_FLOW)/../brb_top/config.mk

# The ECO routes only its own nets, below M6
export ECO_TOP_LAYER = M5
