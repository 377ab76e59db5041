# ===========================================================================
# synth.mk : synthesis, cell counts and equivalence of xeng
# ===========================================================================

include tools/tools.mk

SYN_DIR     ?= build/syn
LANES       ?= 2
LANE_COUNTS := 1 2 3
FUNC_SDC    := constraints/func.sdc
RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) design.json tools/synth.tcl

.PHONY: synth synth-lanes eqcheck eqcheck-placed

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
	$(call equiv_run,$(SYN_DIR)/eqcheck,$(SYN_DIR)/xeng.v,$(SYN_DIR)/xeng.ref.v,$(SYN_DIR)/stages,$(EQUIV_WALL_S))

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ---------------------------------------------------------------------------

# The placed netlist holds the stitched scan chains, so scan_out is driven by
# the chain ends there and tied low in the RTL. The port is left out of both
# sides, and the proof holds scan_en at 0.
EQP_DIR        := build/eqp
PNR_DIR        ?= build/pnr
PLACED_NETLIST := $(PNR_DIR)/3_5_detail_place.v
SCAN_OUTPUTS   := scan_out

eqcheck-placed: $(EQP_DIR)/xeng.ref.v $(PNR_DIR)/3_5_detail_place.odb
	$(call equiv_run,$(EQP_DIR)/eqcheck,$(PLACED_NETLIST),$(EQP_DIR)/xeng.ref.v,$(SYN_DIR)/stages,$(EQUIV_PLACED_WALL_S),$(SCAN_OUTPUTS))

$(EQP_DIR)/xeng.ref.v: $(RTL_FILES) design.json
	mkdir -p $(@D)
	$(call reference_run,$@,$(LANES),$(SCAN_OUTPUTS),$(RTL_FILES)) > $(EQP_DIR)/reference.log 2>&1 \
	  || { tail -30 $(EQP_DIR)/reference.log; exit 1; }
