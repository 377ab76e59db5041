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

# The placed proof passes in about 15 s and runs on every landing, so its
# budget is cut to keep a proof without an answer inside the CI time.
EQUIV_PLACED_WALL_S ?= 600

# $(call equiv_run,WORK_DIR,NETLIST,REFERENCE,STAGES,WALL_S[,REMOVED_PORTS])
equiv_run = EQCHECK=$(EQCHECK) tools/eqcheck.sh $(1) $(2) $(3) $(4) $(EQUIV_THREADS) $(5) $(6)

# The reference of the RTL is written with the same libraries as synthesis.
# Outputs that the netlist lacks are left out of it.
REF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
REF_LIBS    = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                $(firstword $(wildcard $(REF_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
              $(REF_LIB_DIR)/fakeram_256x64.lib $(REF_LIB_DIR)/fakeregfile_128x64.lib

# $(call reference_run,OUT_FILE,LANES,REMOVED_PORTS,SOURCES)
reference_run = $(GATESYN) ref --top xeng -G LANES=$(2) $(addprefix --lib ,$(REF_LIBS)) \
                $(addprefix --remove-port ,$(3)) --findings $(basename $(1)).found -o $(1) $(4)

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
