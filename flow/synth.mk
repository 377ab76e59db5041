# ===========================================================================
# synth.mk : synthesis, cell counts and equivalence of xeng
# ===========================================================================

include tools/tools.mk

SYN_DIR     := build/syn
LANES       ?= 2
LANE_COUNTS := 1 2 3
FUNC_SDC    := constraints/func.sdc
RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) design.json tools/synth.tcl

.PHONY: synth synth-lanes eqcheck

# ---------------------------------------------------------------------------
# Netlist for the layout
# ---------------------------------------------------------------------------

synth: $(SYN_DIR)/xeng.v

$(SYN_DIR)/xeng.v: $(SYNTH_INPUTS)
	rm -rf $(SYN_DIR)/stages
	mkdir -p $(SYN_DIR)
	$(call synth_run,$(SYN_DIR),$(LANES),$(FUNC_SDC),$(RTL_FILES)) > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	@$(call synth_summary,$(SYN_DIR)/synth.log)
	@cat $(SYN_DIR)/cells.rpt

# ---------------------------------------------------------------------------
# Cell counts for choosing LANES
# ---------------------------------------------------------------------------

synth-lanes: $(SYN_DIR)/lanes.rpt

$(SYN_DIR)/lanes.rpt: $(foreach count,$(LANE_COUNTS),$(SYN_DIR)/lanes$(count)/cells.rpt)
	for report in $^; do cat $$report; $(call synth_summary,$$(dirname $$report)/synth.log); echo; done > $@
	@cat $@

$(SYN_DIR)/lanes%/cells.rpt: $(SYNTH_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synth_run,$(@D),$*,$(FUNC_SDC),$(RTL_FILES)) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Equivalence of the netlist with the RTL
# ---------------------------------------------------------------------------

eqcheck: $(SYN_DIR)/xeng.v
	$(call equiv_run,$(SYN_DIR))
