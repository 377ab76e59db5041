# ===========================================================================
# tools.mk : installed synthesis and equivalence commands
# ===========================================================================

# ---------------------------------------------------------------------------
# Synthesis (gatesyn)
# ---------------------------------------------------------------------------

GATESYN       ?= gatesyn
SYNTH_THREADS ?= 8

# $(call synth_run,OUT_DIR,LANES,SDC,SOURCES)
synth_run = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(SYNTH_THREADS) $(4)

# The closing note carries the cell count and the slack of the layout
# estimate.
synth_summary = grep -h 'FLOW-04[0-2]' $(1) || true

# ---------------------------------------------------------------------------
# Equivalence (eqcheck)
# ---------------------------------------------------------------------------

EQCHECK       ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600

# $(call equiv_run,SYN_DIR)
equiv_run = EQCHECK=$(EQCHECK) tools/eqcheck.sh $(1) $(EQUIV_THREADS) $(EQUIV_WALL_S)

# ---------------------------------------------------------------------------
# Place and route (laypnr)
# ---------------------------------------------------------------------------
# laypnr takes OpenROAD's command line and Tcl, so the layout fragments run
# their own scripts with $(PNR_EXE) in place of openroad.

PNR_EXE     ?= laypnr
PNR_THREADS ?= 4

# ---------------------------------------------------------------------------
# Simulation (Poppy)
# ---------------------------------------------------------------------------

POPPY ?= poppy

# $(call sim_run,FILES_OR_LIST,TOP,SEED)
sim_run = $(POPPY) sim $(1) --top $(2) --seed $(3)
