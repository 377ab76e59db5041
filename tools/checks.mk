# ============================================================================
# checks.mk : simulator and layout tool lines of the own checks
# ============================================================================

POPPY         ?= poppy
PNR_TOOL      ?= laypnr
CHECK_THREADS ?= 4

# ----------------------------------------------------------------------------
# Simulation (Poppy)
# ----------------------------------------------------------------------------

# The simulator runs in four states, so every register starts at X. The
# cell models carry no delays, and the netlist is run without timing.
# $(call check_sim_run,FILES,TOP,SEED[,ARGUMENT_FILE])
check_sim_run      = $(POPPY) sim $(1) $(if $(4),-f $(4)) --top $(2) --seed $(3) --timescale 1ns/1ps \
                     --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
check_gate_sim_run = $(call check_sim_run,$(1),$(2),$(3),$(4)) -nospecify

# ----------------------------------------------------------------------------
# Layout reading (laypnr)
# ----------------------------------------------------------------------------

# $(call check_layout_run,SCRIPT)
check_layout_run = $(PNR_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS) $(1)
