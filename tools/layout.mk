# ============================================================================
# layout.mk : place-and-route tool for the layout flow
# ============================================================================

# The thread count is fixed so that a run repeats exactly.
PNR_TOOL       ?= laypnr
LAYOUT_THREADS ?= 8
PNR_RUN         = $(PNR_TOOL) -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
PNR_HOOKS      ?= tools/layout_hooks.tcl
