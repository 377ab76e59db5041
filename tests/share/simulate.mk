# ===========================================================================
# simulate.mk : one testbench run with the sharing checks bound in
# ===========================================================================

include tools/tools.mk

FILES    ?=
PLUSARGS ?=
SEED     ?= 1
LOG      ?= build/share/run.log

.PHONY: share_sim

share_sim:
	$(call sim_run,$(FILES) $(PLUSARGS),xeng_tb,$(SEED)) > $(LOG) 2>&1
