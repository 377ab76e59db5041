# ============================================================================
# eco_metal.mk : metal-only change on the routed spare-cell layout
# ============================================================================

# A change is a folder under eco/ with the RTL patch and the patch list of
# spare connections. The RTL and the layout of build/pnr stay as they are;
# the patch is applied to a copy of the RTL, and the stage works on a copy
# of the routed database taken into the change's own folder.
ECO_NAME      ?= trial
ECO_CHANGE    := eco/$(ECO_NAME)
ECO_DIR       := build/eco_$(ECO_NAME)
ECO_SRC       := $(ECO_DIR)/src
ECO_SYN       := $(ECO_DIR)/syn
ECO_PNR       := $(ECO_DIR)/pnr
ECO_START     := $(ECO_DIR)/start
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START_FILES := 6_2_final.odb final.def spares.tsv slicing_sites.tsv xeng_pins.tcl
ECO_START_CHAINS := reports/4_1_scan_chains.rpt

.PHONY: eco-source eco-synth eco-final eco-start eco-scan

eco-source: $(ECO_DESIGN)

eco-synth: $(ECO_SYN)/xeng.v

eco-start: $(ECO_START)/start.stamp

eco-final: $(ECO_PNR)/final.def $(ECO_PNR)/final.gds

# ----------------------------------------------------------------------------
# Patched copy of the RTL
# ----------------------------------------------------------------------------

$(ECO_DIR)/source.stamp: $(ECO_CHANGE)/rtl.patch $(RTL_FILES) design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $(ECO_CHANGE)/rtl.patch
	touch $@

# Sign-off reads the paths of a design file from the project's root, so the
# copy's file names the patched sources in the copy.
$(ECO_DESIGN): $(ECO_DIR)/source.stamp
	sed 's|"rtl/|"$(ECO_SRC)/rtl/|' $(ECO_SRC)/design.json > $@

# ----------------------------------------------------------------------------
# Netlist of the patched RTL
# ----------------------------------------------------------------------------

# The same synthesis as the layout's netlist. This netlist is only the
# reference of the equivalence check: the layout takes none of its cells.
$(ECO_SYN)/xeng.v: $(ECO_DIR)/source.stamp $(FUNC_SDC) tools/synth.tcl
	rm -rf $(ECO_SYN)
	mkdir -p $(ECO_SYN)
	$(call synth_run,$(ECO_SYN),$(LANES),$(FUNC_SDC),$(ECO_RTL_FILES)) > $(ECO_SYN)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYN)/synth.log; exit 1; }
	@$(call synth_summary,$(ECO_SYN)/synth.log)

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The routed database, its DEF, spare list and chain report are copied
# together, so that the change and its sign-off read one layout while
# build/pnr is built again. The copy is checked against build/pnr on every
# call and taken again only when they differ. The files are not named as
# prerequisites, because make would then rebuild build/pnr itself.
ECO_START_ALL = $(ECO_START_FILES) $(ECO_START_CHAINS)

$(ECO_START)/start.stamp: FORCE
	@for file in $(ECO_START_ALL); do \
	  [ -f $(PNR_DIR)/$$file ] || { echo "no routed layout: $(PNR_DIR)/$$file is missing (make final)"; exit 1; }; \
	done
	@same=1; \
	for file in $(ECO_START_ALL); do cmp -s $(PNR_DIR)/$$file $(ECO_START)/$$file || same=0; done; \
	if [ $$same -eq 0 ] || [ ! -f $@ ]; then \
	  echo "copying the routed layout of $(PNR_DIR) into $(ECO_START)"; \
	  rm -rf $(ECO_START); \
	  mkdir -p $(ECO_START)/reports; \
	  for file in $(ECO_START_ALL); do cp $(PNR_DIR)/$$file $(ECO_START)/$$file || exit 1; done; \
	  touch $@; \
	fi

# ----------------------------------------------------------------------------
# Change on the routed database
# ----------------------------------------------------------------------------

ECO_ENV = TMPDIR=/tmp LAYOUT_THREADS=$(LAYOUT_THREADS) PNR_BUILD=$(ECO_PNR) PNR_SDC=$(PNR_SDC) \
          PNR_HOOKS=$(PNR_HOOKS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_CHANGE)/patch.tsv

$(ECO_PNR)/6_2_final.odb: flow/eco_metal.tcl $(ECO_CHANGE)/patch.tsv $(ECO_START)/start.stamp $(PNR_COMMON)
	@mkdir -p $(ECO_PNR)/logs
	$(ECO_ENV) $(PNR_RUN) flow/eco_metal.tcl > $(ECO_PNR)/logs/eco_metal.log 2>&1 || \
	  { tail -n 40 $(ECO_PNR)/logs/eco_metal.log; exit 1; }
	@grep -E '^(patch|base layers|scan|clock gate|router violations|nets routed again|timing at eco_final)' \
	  $(ECO_PNR)/logs/eco_metal.log
	cp $(ECO_START)/slicing_sites.tsv $(ECO_START)/xeng_pins.tcl $(ECO_PNR)/

$(ECO_PNR)/final.def: $(ECO_PNR)/6_2_final.odb

$(ECO_PNR)/final.gds: flow/gds_merge.py $(ECO_PNR)/6_2_final.odb
	klayout -zz -r flow/gds_merge.py -rd top=xeng -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(ECO_PNR)/final.def -rd gds_file=$@ \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" \
	  > $(ECO_PNR)/logs/gds_merge.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/gds_merge.log; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift on the changed netlist
# ----------------------------------------------------------------------------

# The project's scan check, on the change's netlist and chain report
eco-scan: $(ECO_PNR)/6_2_final.odb
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan \
	  CHECK_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_PNR)/6_2_final.v \
	  CHECK_CHAINS=$(ECO_PNR)/reports/eco_scan_chains.rpt
