# -----------------------------------------------------------------------------
# kit.mk  ASAP7 settings shared by every level
# -----------------------------------------------------------------------------

KIT_DIR = $(FLOW_HOME)/platforms/asap7

export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Synthesis maps to RVT and LVT alone. SLVT is left to the repairs of the
# layout, which take it only on paths that need it.
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL

# The platform sets this list after the design's settings, hence the override.
# DFFHQx4, the negative-edge flip-flops, the flip-flop with asynchronous set and
# reset and the latches have no scan twin, so synthesis must not use them. The
# scan flip-flops stay free for the resizer, which sizes them after the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 DFFHQx4* DFFL* DFFASR* DHL* DLL*
