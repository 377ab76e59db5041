# ============================================================================
# layout.mk : place-and-route tool for the layout flow
# ============================================================================

# Threads are pinned so that a run repeats exactly.
PNR_TOOL    ?= laypnr
PNR_THREADS ?= 8
PNR_RUN      = $(PNR_TOOL) -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_HOOKS   ?= tools/layout_hooks.tcl
