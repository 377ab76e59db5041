# ============================================================================
# l3.mk : the three-lane derivative xeng-l3
# ============================================================================

# The derivative takes the patched copy of the sources that the change
# eco/tag builds (ECO_COPY_DIR), synthesizes it at three lanes and lays it
# out in its own outline with the stage scripts of both grades and its own
# settings. The two-lane netlists and layouts are not touched.
L3_DIR      := build/l3
L3_SYN      := $(L3_DIR)/syn
L3_PNR      := $(L3_DIR)/pnr
L3_CONFIG   := signoff/xeng_l3.toml
L3_SOURCES  := signoff/xeng_l3.sources.toml
L3_DESIGN   := $(L3_DIR)/design.json
L3_LANES    := 3
L3_DEFINES  := XENG_LANES=$(L3_LANES)
L3_PLUSARGS := tests/share/l3_plusargs.json
L3_SETTINGS := flow/settings_l3.tcl
L3_SDC      := $(FUNC_SDC)
L3_PLACED   := $(L3_PNR)/3_5_detail_place.def
L3_PICTURE  := doc/xeng_l3_routed.png

# The layout flow of the 1.0 GHz grade, pointed at the derivative's folder
L3_LAYOUT = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
            PNR_DIR=$(L3_PNR) PNR_NETLIST=$(L3_SYN)/xeng.v PNR_SDC=$(L3_SDC) \
            PNR_SETTINGS=$(L3_SETTINGS)

.PHONY: l3-source l3-synth l3-place l3-final l3-eqcheck-placed l3-ci l3-early l3-checks \
        l3-power-sources l3-picture

l3-source: $(L3_DESIGN)

l3-synth: $(L3_SYN)/xeng.v

# ----------------------------------------------------------------------------
# Design file
# ----------------------------------------------------------------------------

$(L3_DIR)/defines.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(L3_DEFINES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy's design file already names the copy's files, and the define
# selects three lanes wherever sign-off elaborates the RTL.
$(L3_DESIGN): $(ECO_COPY_DESIGN) scripts/grade_design.py $(L3_DIR)/defines.txt $(L3_PLUSARGS)
	@mkdir -p $(@D)
	python3 -B scripts/grade_design.py $(ECO_COPY_DESIGN) $@ $(addprefix --define ,$(L3_DEFINES)) \
	  --plusargs $(L3_PLUSARGS)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The netlist follows the content of the copy's RTL, as the change's does.
$(L3_SYN)/xeng.v: $(ECO_COPY_DIR)/rtl.md5 $(L3_SDC) tools/synth.tcl $(L3_DIR)/defines.txt
	rm -rf $(L3_SYN)
	mkdir -p $(L3_SYN)
	SYNTH_DEFINES="$(L3_DEFINES)" $(call synth_run,$(L3_SYN),$(L3_LANES),$(L3_SDC),$(ECO_RTL)) \
	  > $(L3_SYN)/synth.log 2>&1 || { tail -30 $(L3_SYN)/synth.log; exit 1; }
	@$(call synth_summary,$(L3_SYN)/synth.log)
	@cat $(L3_SYN)/cells.rpt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

l3-place: $(L3_SYN)/xeng.v
	$(L3_LAYOUT) place

l3-final: $(L3_SYN)/xeng.v
	$(L3_LAYOUT) final

# The feed points lie on the derivative's own M7 straps, so its list is
# written from its own grid. The grid is complete once the floorplan
# stages have run.
l3-power-sources: $(L3_SYN)/xeng.v
	$(L3_LAYOUT) floorplan
	python3 scripts/power_sources.py $(L3_PNR)/2_6_pdn.def $(L3_SOURCES)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

L3_EQP := $(L3_DIR)/eqp

l3-eqcheck-placed: $(L3_EQP)/xeng.ref.v l3-place
	$(call equiv_run,$(L3_EQP)/eqcheck,$(L3_PNR)/3_5_detail_place.v,$(L3_EQP)/xeng.ref.v,$(L3_SYN)/stages,$(EQUIV_PLACED_WALL_S),$(SCAN_OUTPUTS))

$(L3_EQP)/xeng.ref.v: $(ECO_COPY_DIR)/rtl.md5 $(L3_DIR)/defines.txt
	mkdir -p $(@D)
	$(call reference_run,$@,$(L3_LANES),$(SCAN_OUTPUTS),$(ECO_RTL) $(addprefix -D ,$(L3_DEFINES))) \
	  > $(L3_EQP)/reference.log 2>&1 || { tail -30 $(L3_EQP)/reference.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------

# The derivative's inputs of the own checks. The RTL view of the reset
# check elaborates the copy's RTL with the define of the derivative.
L3_CHECK_INPUTS = PNR_DIR=$(L3_PNR) CHECK_DIR=$(L3_DIR)/checks PNR_SETTINGS=$(L3_SETTINGS) \
                  CHECK_SITES=$(L3_PNR)/slicing_sites.tsv CHECK_SPARE_REF=$(L3_PNR)/3_4_spares.def \
                  CHECK_REGIONS=$(L3_PNR)/reports/2_3_regions.rpt POWER_SOURCES=$(L3_SOURCES)

# The flow runs through placement and its placed netlist is proved equal
# to the RTL. Sign-off's early run judges the constraints and taps on the
# placed DEF, and the spare and floorplan checks the placed database.
l3-ci: l3-source l3-eqcheck-placed l3-early
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares $(L3_CHECK_INPUTS) \
	  CHECK_DEF=$(L3_PLACED)
	PNR_BUILD=$(L3_PNR) CHECK_DEF=$(L3_PLACED) openroad -no_init -exit scripts/check_floorplan.tcl

l3-early: l3-source l3-place
	signoff run $(L3_CONFIG) --early $(L3_PLACED) --out build/signoff/early_l3

# ----------------------------------------------------------------------------
# Own checks on the derivative's layout
# ----------------------------------------------------------------------------

l3-checks: l3-final l3-source
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks $(L3_CHECK_INPUTS) \
	  CHECK_DEF=$(L3_PNR)/final.def CHECK_NETLIST=$(L3_PNR)/6_2_final.v \
	  CHECK_CHAINS=$(L3_PNR)/reports/4_1_scan_chains.rpt CHECK_START_DEF=$(L3_PNR)/2_1_floorplan.def \
	  CHECK_SDC=$(L3_SDC) RTL_FILES="+define+$(L3_DEFINES) $(ECO_RTL)"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The routed picture, drawn as that of build/pnr and kept in doc/
l3-picture: l3-final
	$(L3_LAYOUT) routed_picture
	cp $(L3_PNR)/xeng_routed.png $(L3_PICTURE)
