# ============================================================================
# eco_metal.mk : metal-only change on the routed spare-cell layout
# ============================================================================

# A change is a folder under eco/ with its patches and a patch list of
# spare connections for each grade. The sources and the layouts of both
# grades stay as they are: the patches are applied to a copy of the
# sources, and the stage works on a copy of the routed database taken into
# the change's own folder. ECO_GRADE picks the grade, 1g00 for the layout
# of build/pnr and 1g25 for that of the 1.25 GHz grade.
ECO_NAME         ?= tag
ECO_GRADE        ?= 1g00
ECO_CHANGE       := eco/$(ECO_NAME)
ECO_COPY_DIR     := build/eco_$(ECO_NAME)
ECO_SRC          := $(ECO_COPY_DIR)/src
ECO_COPY_DESIGN  := $(ECO_COPY_DIR)/design.json
ECO_COPIED       := rtl tb model tests tools design.json
ECO_RELEASE      := eco/tag/release_1_5.md5
ECO_RESULT       := eco/tag/release_1_6.md5
ECO_CONFIG       := signoff/xeng_eco2.toml
ECO_GRADE_CONFIG := signoff/xeng_1g25_eco2.toml

# Patches of each change, in the order in which they are applied
ECO_PATCHES_tag   := rtl checks model bench unit
ECO_PATCHES       := $(foreach patch,$(ECO_PATCHES_$(ECO_NAME)),$(ECO_CHANGE)/$(patch).patch)
ifeq ($(ECO_PATCHES),)
$(error no patches are listed for the change $(ECO_NAME))
endif

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

ifeq ($(ECO_GRADE),1g25)
ECO_DIR          := $(GRADE_DIR)/eco_$(ECO_NAME)
ECO_BASE         := $(GRADE_PNR)
ECO_BASE_TARGET  := grade-final
ECO_PATCH        := $(ECO_CHANGE)/patch_1g25.tsv
ECO_SDC          := $(GRADE_FUNC_SDC)
ECO_SETTINGS     := $(GRADE_SETTINGS)
ECO_DEFINES      := $(GRADE_DEFINES)
ECO_SYNTH_INPUTS := $(GRADE_DIR)/defines.txt
else ifeq ($(ECO_GRADE),1g00)
ECO_DIR          := $(ECO_COPY_DIR)
ECO_BASE         := $(PNR_DIR)
ECO_BASE_TARGET  := final
ECO_PATCH        := $(ECO_CHANGE)/patch.tsv
ECO_SDC          := $(FUNC_SDC)
ECO_SETTINGS     :=
ECO_DEFINES      :=
ECO_SYNTH_INPUTS :=
else
$(error ECO_GRADE is 1g00 or 1g25, not $(ECO_GRADE))
endif
ECO_SYN          := $(ECO_DIR)/syn
ECO_PNR          := $(ECO_DIR)/pnr
ECO_START        := $(ECO_DIR)/start
ECO_DESIGN       := $(ECO_DIR)/design.json
ECO_RTL           = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_COPY_DESIGN)'))['files']))")

.PHONY: eco-source eco-synth eco-start eco-final eco-checks eco-scan eco-unit eco-ci eco-picture

eco-source: $(ECO_DESIGN)

eco-synth: $(ECO_SYN)/xeng.v

eco-start: $(ECO_START)/start.stamp

eco-final: $(ECO_PNR)/final.def $(ECO_PNR)/final.gds $(ECO_PNR)/release.ok

# The same targets for the 1.25 GHz grade
ECO_GRADE_TARGETS := eco-source eco-synth eco-start eco-final eco-checks eco-scan eco-picture

.PHONY: $(addsuffix -1g25,$(ECO_GRADE_TARGETS))

$(addsuffix -1g25,$(ECO_GRADE_TARGETS)):
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ECO_GRADE=1g25 $(@:-1g25=)

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The copy is taken again only when a patch or a copied file changes in
# content, so that a fresh checkout keeps the copy and its netlists.
ECO_COPIED_FILES = $$(git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)

$(ECO_COPY_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@for patch in $(ECO_PATCHES); do \
	  [ -f $$patch ] || { echo "no $$patch: the change applies $(notdir $(ECO_PATCHES)) in this order"; exit 1; }; \
	done
	@md5sum $(ECO_PATCHES) $(ECO_COPIED_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_COPY_DIR)/source.stamp: $(ECO_COPY_DIR)/inputs.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 -B model/gen_cases.py > ../cases.log 2>&1 || { tail -20 $(ECO_COPY_DIR)/cases.log; exit 1; }
	touch $@

# Sign-off reads every path of a design file from the project's root, so
# the copy's file is written again with its paths inside the copy.
$(ECO_COPY_DESIGN): $(ECO_COPY_DIR)/source.stamp scripts/eco_design.py
	python3 -B scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# The grade's design file of the copy, written as that of the grade
$(GRADE_DIR)/eco_$(ECO_NAME)/design.json: $(ECO_COPY_DESIGN) scripts/grade_design.py $(GRADE_DIR)/defines.txt
	@mkdir -p $(@D)
	python3 -B scripts/grade_design.py $< $@ \
	  $(addprefix --define ,$(GRADE_DEFINES)) --clock clk=$(GRADE_PERIOD_NS) \
	  --sdc constraints/1g25/period.sdc --sdc constraints/1g25/func.sdc

# ----------------------------------------------------------------------------
# Netlist of the patched RTL
# ----------------------------------------------------------------------------

# The netlists follow the content of the copy's RTL alone, so that a change
# of the model or the bench synthesizes nothing again.
$(ECO_COPY_DIR)/rtl.md5: $(ECO_COPY_DESIGN)
	@md5sum $(ECO_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The same synthesis as the grade's own netlist, with the grade's
# constraints and defines. This netlist is only the reference of the
# equivalence check: the layout takes none of its cells.
$(ECO_SYN)/xeng.v: $(ECO_COPY_DIR)/rtl.md5 $(ECO_SDC) tools/synth.tcl $(ECO_SYNTH_INPUTS)
	rm -rf $(ECO_SYN)
	mkdir -p $(ECO_SYN)
	SYNTH_DEFINES="$(ECO_DEFINES)" $(call synth_run,$(ECO_SYN),$(LANES),$(ECO_SDC),$(ECO_RTL)) \
	  > $(ECO_SYN)/synth.log 2>&1 || { tail -30 $(ECO_SYN)/synth.log; exit 1; }
	@$(call synth_summary,$(ECO_SYN)/synth.log)
	@cat $(ECO_SYN)/cells.rpt

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The routed database, its DEF, spare list, chain report and the floorplan,
# spare and region files that the checks read are copied together, so that
# the change and its sign-off read one layout while the grade's layout is
# built again. The files are not named as prerequisites, because make would
# then rebuild the grade's layout from the dates of the sources. The layout
# is built only where it is missing.
ECO_START_FILES := 6_2_final.odb final.def spares.tsv slicing_sites.tsv xeng_pins.tcl \
                   2_1_floorplan.def 3_4_spares.def reports/4_1_scan_chains.rpt reports/2_3_regions.rpt

$(ECO_START)/start.stamp: FORCE
	@missing=0; \
	for file in $(ECO_START_FILES); do [ -f $(ECO_BASE)/$$file ] || missing=1; done; \
	if [ $$missing -eq 1 ]; then \
	  echo "no routed layout in $(ECO_BASE): make $(ECO_BASE_TARGET)"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_BASE_TARGET) || exit 1; \
	fi
	@for file in $(ECO_START_FILES); do \
	  [ -f $(ECO_BASE)/$$file ] || { echo "no routed layout: $(ECO_BASE)/$$file is missing"; exit 1; }; \
	done

# Release 1.5 digest
	@released=$$(awk '$$1 == "$(ECO_GRADE)" { print $$2 }' $(ECO_RELEASE)); \
	digest=$$(md5sum < $(ECO_BASE)/final.def | cut -d ' ' -f 1); \
	if [ -z "$$released" ]; then \
	  echo "$(ECO_RELEASE) holds no digest of grade $(ECO_GRADE)"; exit 1; \
	elif [ "$$digest" != "$$released" ]; then \
	  echo "$(ECO_BASE)/final.def is not the release 1.5 layout of grade $(ECO_GRADE):"; \
	  echo "  MD5 $$digest, released $$released ($(ECO_RELEASE))"; \
	  echo "The change starts only from the released database, so the build stops here."; \
	  exit 1; \
	fi; \
	echo "$(ECO_BASE)/final.def is the release 1.5 layout of grade $(ECO_GRADE) (MD5 $$digest)"

# Copy
	@same=1; \
	for file in $(ECO_START_FILES); do cmp -s $(ECO_BASE)/$$file $(ECO_START)/$$file || same=0; done; \
	if [ $$same -eq 0 ] || [ ! -f $@ ]; then \
	  echo "copying the routed layout of $(ECO_BASE) into $(ECO_START)"; \
	  rm -rf $(ECO_START); \
	  mkdir -p $(ECO_START)/reports; \
	  for file in $(ECO_START_FILES); do cp $(ECO_BASE)/$$file $(ECO_START)/$$file || exit 1; done; \
	  touch $@; \
	fi

# ----------------------------------------------------------------------------
# Change on the routed database
# ----------------------------------------------------------------------------

# The stage reads the grade's settings and constraints, as its layout did.
ECO_COMMON = flow/settings.tcl flow/common.tcl $(PNR_HOOKS) $(ECO_SDC) $(ECO_SETTINGS)
ECO_ENV    = TMPDIR=/tmp LAYOUT_THREADS=$(LAYOUT_THREADS) PNR_BUILD=$(ECO_PNR) PNR_SDC=$(ECO_SDC) \
             PNR_SETTINGS=$(ECO_SETTINGS) PNR_HOOKS=$(PNR_HOOKS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH)

$(ECO_PNR)/6_2_final.odb: flow/eco_metal.tcl $(ECO_PATCH) $(ECO_START)/start.stamp $(ECO_COMMON)
	@mkdir -p $(ECO_PNR)/logs
	$(ECO_ENV) $(PNR_RUN) flow/eco_metal.tcl > $(ECO_PNR)/logs/eco_metal.log 2>&1 || \
	  { tail -n 40 $(ECO_PNR)/logs/eco_metal.log; exit 1; }
	@grep -E '^(patch|base layers|scan|clock gate|router violations|nets routed again|timing at eco_final)' \
	  $(ECO_PNR)/logs/eco_metal.log
	cp $(ECO_START)/slicing_sites.tsv $(ECO_START)/xeng_pins.tcl $(ECO_PNR)/

$(ECO_PNR)/final.def: $(ECO_PNR)/6_2_final.odb

# The change was shipped as release 1.6, so its layout must come out as
# released: the build stops on any other final DEF.
$(ECO_PNR)/release.ok: $(ECO_PNR)/final.def $(ECO_RESULT)
	@released=$$(awk '$$1 == "$(ECO_GRADE)" { print $$2 }' $(ECO_RESULT)); \
	digest=$$(md5sum < $(ECO_PNR)/final.def | cut -d ' ' -f 1); \
	if [ -z "$$released" ]; then \
	  echo "$(ECO_RESULT) holds no digest of grade $(ECO_GRADE)"; exit 1; \
	elif [ "$$digest" != "$$released" ]; then \
	  echo "$(ECO_PNR)/final.def is not the release 1.6 layout of grade $(ECO_GRADE):"; \
	  echo "  MD5 $$digest, released $$released ($(ECO_RESULT))"; \
	  echo "The shipped masks can no longer be rebuilt, so the build stops here."; \
	  rm -f $@; exit 1; \
	fi; \
	echo "$(ECO_PNR)/final.def is the release 1.6 layout of grade $(ECO_GRADE) (MD5 $$digest)"; \
	touch $@

# The routed picture of the changed layout, drawn as that of build/pnr,
# with the spare modules that the change uses outlined in yellow.
eco-picture: $(ECO_PNR)/xeng_routed.png

$(ECO_PNR)/xeng_routed.png: flow/picture.tcl flow/png_palette.py $(ECO_PNR)/6_2_final.odb
	PNR_BUILD=$(ECO_PNR) PICTURE_STAGE=6_2_final PICTURE_FILE=$(ECO_PNR)/xeng_routed_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(ECO_PNR)/logs/picture_routed.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/picture_routed.log; exit 1; }
	python3 flow/png_palette.py $(ECO_PNR)/xeng_routed_full.png $@

$(ECO_PNR)/final.gds: flow/gds_merge.py $(ECO_PNR)/6_2_final.odb
	klayout -zz -r flow/gds_merge.py -rd top=xeng -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(ECO_PNR)/final.def -rd gds_file=$@ \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" \
	  > $(ECO_PNR)/logs/gds_merge.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/gds_merge.log; exit 1; }

# ----------------------------------------------------------------------------
# Own checks on the changed layout
# ----------------------------------------------------------------------------

# The ten checks of the grade on the change's netlist, chains and DEF, with
# the patched RTL. The floorplan, slicing sites, spare places and regions
# are those of the start. The spare check holds the start's cells and the
# spares to the patch list, which it reads with the start's final DEF from
# SPARE_PATCH and SPARE_START_DEF.
ECO_CHECK_INPUTS = CHECK_DIR=$(ECO_DIR)/checks PNR_SETTINGS=$(ECO_SETTINGS) CHECK_SDC=$(ECO_SDC) \
                   CHECK_DEF=$(ECO_PNR)/final.def CHECK_NETLIST=$(ECO_PNR)/6_2_final.v \
                   CHECK_CHAINS=$(ECO_PNR)/reports/eco_scan_chains.rpt CHECK_SITES=$(ECO_START)/slicing_sites.tsv \
                   CHECK_START_DEF=$(ECO_START)/2_1_floorplan.def CHECK_SPARE_REF=$(ECO_START)/3_4_spares.def \
                   CHECK_REGIONS=$(ECO_START)/reports/2_3_regions.rpt

eco-checks: eco-final eco-source
	@SPARE_PATCH=$(ECO_PATCH) SPARE_START_DEF=$(ECO_START)/final.def \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks $(ECO_CHECK_INPUTS) RTL_FILES="$(ECO_RTL)"

# The project's scan check alone, on the change's netlist and chain report
eco-scan: $(ECO_PNR)/6_2_final.odb
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan \
	  CHECK_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_PNR)/6_2_final.v \
	  CHECK_CHAINS=$(ECO_PNR)/reports/eco_scan_chains.rpt

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------

# CI judges the change's lock, design file and bench on the patched copy,
# which needs no layout, and runs the copy's unit tests.
eco-ci: eco-source eco-unit
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/ci_eco2

eco-unit: $(ECO_COPY_DIR)/source.stamp
	@for unit in $(UNIT_TESTS); do \
	  echo "unit test of the patched copy: $$unit"; \
	  $(ECO_SRC)/tests/unit/$$unit/run.sh || exit 1; \
	done
