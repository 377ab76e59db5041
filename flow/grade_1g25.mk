# ============================================================================
# grade_1g25.mk : the 1.25 GHz grade of xeng
# ============================================================================

# The grade is built from the same RTL as the 1.0 GHz grade. Any RTL cut of the grade is selected by a define in
# GRADE_DEFINES, which its design file and synthesis take; the trial asked
# for none. The 1.0 GHz netlists and layouts are not touched.
GRADE_DIR       := build/1g25
GRADE_SYN       := $(GRADE_DIR)/syn
GRADE_PNR       := $(GRADE_DIR)/pnr
GRADE_CONFIG    := signoff/xeng_1g25.toml
GRADE_DESIGN    := $(GRADE_DIR)/design.json
GRADE_DEFINES   :=
GRADE_PERIOD_PS := $(shell awk '$$2 == "::core_period" { print $$3 }' constraints/1g25/period.sdc)
GRADE_PERIOD_NS := $(shell awk 'BEGIN { print $(GRADE_PERIOD_PS) / 1000 }')
GRADE_SETTINGS  := flow/settings_1g25.tcl
GRADE_FUNC_SDC  := $(GRADE_DIR)/func.sdc
GRADE_SHIFT_SDC := $(GRADE_DIR)/shift.sdc
GRADE_PLACED    := $(GRADE_PNR)/3_5_detail_place.def

# The layout flow of the 1.0 GHz grade, pointed at the grade's folder
GRADE_LAYOUT = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
               PNR_DIR=$(GRADE_PNR) PNR_NETLIST=$(GRADE_SYN)/xeng.v PNR_SDC=$(GRADE_FUNC_SDC) \
               PNR_SETTINGS=$(GRADE_SETTINGS)

.PHONY: grade-source grade-synth grade-place grade-final grade-ci grade-eqcheck-placed grade-checks grade-picture

grade-source: $(GRADE_DESIGN)

grade-synth: $(GRADE_SYN)/xeng.v

# ----------------------------------------------------------------------------
# Design file and constraints
# ----------------------------------------------------------------------------

# The defines are written again only when the list changes, so that a
# change rebuilds the design file, the netlist and the proof's reference.
$(GRADE_DIR)/defines.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(GRADE_DEFINES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DESIGN): design.json scripts/grade_design.py $(GRADE_DIR)/defines.txt
	@mkdir -p $(@D)
	python3 -B scripts/grade_design.py design.json $@ \
	  $(addprefix --define ,$(GRADE_DEFINES)) --clock clk=$(GRADE_PERIOD_NS) \
	  --sdc constraints/1g25/period.sdc --sdc constraints/1g25/func.sdc

# Sign-off reads the period file ahead of each mode's constraints. The flow
# and synthesis read one file, so they get the two joined.
$(GRADE_DIR)/%.sdc: constraints/1g25/period.sdc constraints/1g25/%.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

$(GRADE_SYN)/xeng.v: $(RTL_FILES) design.json $(GRADE_FUNC_SDC) tools/synth.tcl $(GRADE_DIR)/defines.txt
	rm -rf $(GRADE_SYN)
	mkdir -p $(GRADE_SYN)
	SYNTH_DEFINES="$(GRADE_DEFINES)" $(call synth_run,$(GRADE_SYN),$(LANES),$(GRADE_FUNC_SDC),$(RTL_FILES)) \
	  > $(GRADE_SYN)/synth.log 2>&1 || { tail -30 $(GRADE_SYN)/synth.log; exit 1; }
	@$(call synth_summary,$(GRADE_SYN)/synth.log)
	@cat $(GRADE_SYN)/cells.rpt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

grade-place: $(GRADE_SYN)/xeng.v $(GRADE_FUNC_SDC)
	$(GRADE_LAYOUT) place

grade-final: $(GRADE_SYN)/xeng.v $(GRADE_FUNC_SDC)
	$(GRADE_LAYOUT) final

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

GRADE_EQP := $(GRADE_DIR)/eqp

grade-eqcheck-placed: $(GRADE_EQP)/xeng.ref.v grade-place
	$(call equiv_run,$(GRADE_EQP)/eqcheck,$(GRADE_PNR)/3_5_detail_place.v,$(GRADE_EQP)/xeng.ref.v,$(GRADE_SYN)/stages,$(EQUIV_PLACED_WALL_S),$(SCAN_OUTPUTS))

$(GRADE_EQP)/xeng.ref.v: $(RTL_FILES) $(GRADE_DIR)/defines.txt
	mkdir -p $(@D)
	$(call reference_run,$@,$(LANES),$(SCAN_OUTPUTS),$(RTL_FILES) $(addprefix -D ,$(GRADE_DEFINES))) > $(GRADE_EQP)/reference.log 2>&1 \
	  || { tail -30 $(GRADE_EQP)/reference.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------

# The grade's inputs of the own checks
GRADE_CHECK_INPUTS = PNR_DIR=$(GRADE_PNR) CHECK_DIR=$(GRADE_DIR)/checks PNR_SETTINGS=$(GRADE_SETTINGS) \
                     CHECK_SITES=$(GRADE_PNR)/slicing_sites.tsv CHECK_SPARE_REF=$(GRADE_PNR)/3_4_spares.def \
                     CHECK_REGIONS=$(GRADE_PNR)/reports/2_3_regions.rpt

# The grade's flow runs through placement, its placed netlist is proved
# equal to the RTL, sign-off judges its lock, design file and placed
# database, and the spare check its placed database.
grade-ci: grade-source grade-eqcheck-placed
	signoff run $(GRADE_CONFIG) --only lock,design --out build/signoff/ci_1g25
	signoff run $(GRADE_CONFIG) --early $(GRADE_PLACED) --out build/signoff/early_1g25
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares $(GRADE_CHECK_INPUTS) \
	  CHECK_DEF=$(GRADE_PLACED)

# ----------------------------------------------------------------------------
# Own checks on the grade's layout
# ----------------------------------------------------------------------------

# The checks of release 1.1 on the grade's netlist, chains, slicing sites,
# floorplan and constraints.
grade-checks: grade-final grade-source
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks $(GRADE_CHECK_INPUTS) \
	  CHECK_DEF=$(GRADE_PNR)/final.def CHECK_NETLIST=$(GRADE_PNR)/6_2_final.v \
	  CHECK_CHAINS=$(GRADE_PNR)/reports/4_1_scan_chains.rpt \
	  CHECK_START_DEF=$(GRADE_PNR)/2_1_floorplan.def CHECK_SDC=$(GRADE_FUNC_SDC) RTL_FILES="$(RTL_FILES)"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The routed picture of the grade, drawn as that of build/pnr.
grade-picture: grade-final
	$(GRADE_LAYOUT) routed_picture
