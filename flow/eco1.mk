# ============================================================================
# eco1.mk : clip-flag ECO of release 1.2 on the release 1.1 database
# ============================================================================

# The released RTL, model and bench stay as they are. The patches of eco/
# are applied in this order to a copy of them, and the copy's vectors are
# generated again by its own model.
ECO_DIR      := build/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_SYN      := $(ECO_DIR)/syn
ECO_PNR      := $(ECO_DIR)/pnr
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED   := rtl tb model tests tools design.json
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_CONFIG   := signoff/xeng_eco1.toml
ECO_START    := $(PNR_DIR)/6_2_final.odb
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" 2>/dev/null))

.PHONY: eco1 eco1-source eco1-final eco1-checks eco1-ci eco1-unit eco1-picture

eco1: eco1-final

eco1-source: $(ECO_DESIGN)

eco1-final: $(ECO_PNR)/final.def $(ECO_PNR)/final.gds

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(ECO_DIR)/source.stamp: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py > ../cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	touch $@

# Sign-off reads every path of a design file from the project's root, so
# the copy's file is written again with its paths inside the copy.
$(ECO_DESIGN): $(ECO_DIR)/source.stamp
	python3 -B scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# ----------------------------------------------------------------------------
# Netlist of the patched RTL and the patch list
# ----------------------------------------------------------------------------

$(ECO_SYN)/xeng.v: $(ECO_DIR)/source.stamp $(FUNC_SDC) tools/synth.tcl
	rm -rf $(ECO_SYN)
	mkdir -p $(ECO_SYN)
	$(call synth_run,$(ECO_SYN),$(LANES),$(FUNC_SDC),$(ECO_RTL)) > $(ECO_SYN)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYN)/synth.log; exit 1; }
	@$(call synth_summary,$(ECO_SYN)/synth.log)

$(ECO_DIR)/eco1_cells.tsv: $(ECO_SYN)/xeng.v $(PNR_DIR)/6_2_final.v scripts/eco_cones.py scripts/netlist.py
	python3 -B scripts/eco_cones.py $(ECO_SYN)/xeng.v $(PNR_DIR)/6_2_final.v $@

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

ECO_ENV = TMPDIR=/tmp LAYOUT_THREADS=$(LAYOUT_THREADS) PNR_BUILD=$(ECO_PNR) PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS) \
          ECO_START=$(ECO_START) ECO_START_CHAINS=$(PNR_DIR)/reports/4_1_scan_chains.rpt \
          ECO_PATCH=$(ECO_DIR)/eco1_cells.tsv

$(ECO_PNR)/6_2_final.odb: flow/eco1.tcl $(ECO_DIR)/eco1_cells.tsv $(ECO_START) $(PNR_COMMON)
	@mkdir -p $(ECO_PNR)/logs
	$(ECO_ENV) $(PNR_RUN) flow/eco1.tcl > $(ECO_PNR)/logs/eco1.log 2>&1 || \
	  { tail -n 40 $(ECO_PNR)/logs/eco1.log; exit 1; }
	@grep -E '^(patch|cells added|scan:|router violations|timing at eco1_final|flag gate clocked)' $(ECO_PNR)/logs/eco1.log
	cp $(PNR_DIR)/slicing_sites.tsv $(PNR_DIR)/xeng_pins.tcl $(ECO_PNR)/

$(ECO_PNR)/final.def: $(ECO_PNR)/6_2_final.odb

$(ECO_PNR)/final.gds: flow/gds_merge.py $(ECO_PNR)/6_2_final.odb
	klayout -zz -r flow/gds_merge.py -rd top=xeng -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(ECO_PNR)/final.def -rd gds_file=$@ \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" \
	  > $(ECO_PNR)/logs/gds_merge.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/gds_merge.log; exit 1; }

# The routed picture of the ECO layout, drawn as flow/layout.mk draws that
# of build/pnr.
eco1-picture: $(ECO_PNR)/xeng_routed.png

$(ECO_PNR)/xeng_routed.png: flow/picture.tcl flow/png_palette.py $(ECO_PNR)/6_2_final.odb
	PNR_BUILD=$(ECO_PNR) PICTURE_STAGE=6_2_final PICTURE_FILE=$(ECO_PNR)/xeng_routed_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(ECO_PNR)/logs/picture_routed.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/picture_routed.log; exit 1; }
	python3 flow/png_palette.py $(ECO_PNR)/xeng_routed_full.png $@

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------

# The same checks as on release 1.1, on the ECO's netlist, chains and
# patched RTL. The slicing sites and the floorplan are the start's. The
# flag clock gate is a larger ICG than the RTL's, whose Liberty the cell
# models leave out as they do the RTL's own, so it has a model of its own.
ECO_CELL_MODELS := eco/cells/ICGx3_ASAP7_75t_L.sv

eco1-checks: $(ECO_PNR)/final.def $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks \
	  CHECK_DIR=$(ECO_DIR)/checks \
	  CHECK_DEF=$(ECO_PNR)/final.def CHECK_NETLIST=$(ECO_PNR)/6_2_final.v \
	  CHECK_CHAINS=$(ECO_PNR)/reports/eco1_scan_chains.rpt CHECK_SITES=$(ECO_PNR)/slicing_sites.tsv \
	  CHECK_START_DEF=$(PNR_DIR)/2_1_floorplan.def RTL_FILES="$(ECO_RTL)" \
	  HAND_MODELS="$(HAND_MODELS) $(ECO_CELL_MODELS)"

# CI judges the ECO configuration's lock, design and bench on the patched
# copy, which needs no layout, and runs the copy's unit tests.
eco1-ci: $(ECO_DESIGN) eco1-unit
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/ci_eco1

eco1-unit: $(ECO_DIR)/source.stamp
	@for unit in $(UNIT_TESTS); do \
	  echo "unit test of the patched copy: $$unit"; \
	  $(ECO_SRC)/tests/unit/$$unit/run.sh || exit 1; \
	done
