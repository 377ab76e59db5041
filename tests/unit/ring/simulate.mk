# ===========================================================================
# simulate.mk : ring unit testbench on the team simulator
# ===========================================================================

include tools/tools.mk

FILES ?= tests/unit/ring/files.f
SEED  ?= 1
LOG   ?= build/ring/simulator.log

.PHONY: ring_sim

ring_sim:
	$(call sim_run,-f $(FILES) +seed=$(SEED),tb_ring,$(SEED)) > $(LOG) 2>&1
