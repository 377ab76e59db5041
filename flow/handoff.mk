# ============================================================================
# handoff.mk : hand-off views of the routed block and their checks
# ============================================================================

# HANDOFF_GRADE picks the speed grade and HANDOFF_RELEASE the masks. Release
# 1.6 is the configuration-tag change, made by metal alone on the routed
# layout of release 1.5 in the change's folder, with its patch list and the
# final DEF that it started from. Release 1.5 is the routed spare-cell
# layout of build/pnr, or of the 1.25 GHz grade. The grade's constraints,
# clock period and folder follow.
HANDOFF_GRADE    ?= 1g00
HANDOFF_RELEASE  ?= 1.6
ifeq ($(HANDOFF_GRADE),1g25)
HANDOFF_BASE     := $(GRADE_PNR)
HANDOFF_CHANGE   ?= $(GRADE_DIR)/eco_tag
HANDOFF_LIST     := eco/tag/patch_1g25.tsv
HANDOFF_FOLDER   := build/handoff_1g25
HANDOFF_SOURCES  := $(GRADE_DIR)
HANDOFF_PERIOD   := $(GRADE_PERIOD_PS)
HANDOFF_SETTINGS := $(GRADE_SETTINGS)
HANDOFF_GRADE_NAME := 1.25 GHz grade
HANDOFF_CONFIG   := xeng-1g25
else ifeq ($(HANDOFF_GRADE),1g00)
HANDOFF_BASE     := $(PNR_DIR)
HANDOFF_CHANGE   ?= build/eco_tag
HANDOFF_LIST     := eco/tag/patch.tsv
HANDOFF_FOLDER   := build/handoff
HANDOFF_SOURCES  := constraints
HANDOFF_PERIOD   := 1000
HANDOFF_SETTINGS :=
HANDOFF_GRADE_NAME := 1.0 GHz grade
HANDOFF_CONFIG   := xeng
else
$(error HANDOFF_GRADE is 1g00 or 1g25, not $(HANDOFF_GRADE))
endif

# Folders and inputs by release. The bad-input cases take the model of the
# layout that the change started from as that of another layout, and for
# release 1.5 the other grade's.
ifeq ($(HANDOFF_RELEASE),1.6)
HANDOFF_DIR       ?= $(HANDOFF_FOLDER)
HANDOFF_PNR       ?= $(HANDOFF_CHANGE)/pnr
HANDOFF_PATCH     ?= $(HANDOFF_LIST)
HANDOFF_START_DEF ?= $(HANDOFF_CHANGE)/start/final.def
HANDOFF_SPARE_REF ?= $(HANDOFF_CHANGE)/start/3_4_spares.def
HANDOFF_REGIONS   ?= $(HANDOFF_CHANGE)/start/reports/2_3_regions.rpt
HANDOFF_NAME      := $(HANDOFF_GRADE_NAME) ($(HANDOFF_CONFIG)-eco2)
HANDOFF_OTHER     := $(HANDOFF_BASE)
HANDOFF_OTHER_DIR := $(HANDOFF_FOLDER)_release_1_5
HANDOFF_OTHER_ARGS := HANDOFF_RELEASE=1.5
else ifeq ($(HANDOFF_RELEASE),1.5)
HANDOFF_DIR       ?= $(HANDOFF_FOLDER)_release_1_5
HANDOFF_PNR       ?= $(HANDOFF_BASE)
HANDOFF_PATCH     :=
HANDOFF_START_DEF :=
HANDOFF_NAME      := $(HANDOFF_GRADE_NAME) ($(HANDOFF_CONFIG))
HANDOFF_OTHER     := $(if $(filter 1g25,$(HANDOFF_GRADE)),$(PNR_DIR),$(GRADE_PNR))
HANDOFF_OTHER_DIR := $(HANDOFF_FOLDER)_other
HANDOFF_OTHER_ARGS :=
else
$(error HANDOFF_RELEASE is 1.6 or 1.5, not $(HANDOFF_RELEASE))
endif

# The spare check reads the spare stage's DEF and the region report of the
# layout of release 1.5, which a change takes from its start.
HANDOFF_SPARE_REF ?= $(HANDOFF_PNR)/3_4_spares.def
HANDOFF_REGIONS   ?= $(HANDOFF_PNR)/reports/2_3_regions.rpt

HANDOFF_CORNERS  := SS FF
HANDOFF_DB       := $(HANDOFF_PNR)/6_2_final.odb
HANDOFF_LAYOUT   := $(HANDOFF_DB) $(HANDOFF_PNR)/final.def $(HANDOFF_PNR)/final.gds
HANDOFF_SCRIPTS  := flow/common.tcl flow/settings.tcl flow/handoff_settings.tcl
HANDOFF_ENV       = TMPDIR=/tmp LAYOUT_THREADS=$(LAYOUT_THREADS) PNR_BUILD=$(HANDOFF_PNR) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_CHECKS   := $(HANDOFF_DIR)/checks

# Every view and check run is stopped after this many seconds, and fails.
HANDOFF_TIMEOUT  := 1200

HANDOFF_MODES    := func shift
HANDOFF_MODELS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xeng_$(mode)_$(corner).lib))
HANDOFF_VIEWS    := $(HANDOFF_DIR)/xeng.gds $(HANDOFF_DIR)/xeng.lef $(HANDOFF_DIR)/xeng.v \
                    $(HANDOFF_DIR)/xeng_pins.tcl $(HANDOFF_DIR)/slicing/slicing.tcl \
                    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc) \
                    $(HANDOFF_DIR)/xeng_resets.sdc $(HANDOFF_DIR)/xeng_clocks.tsv $(HANDOFF_DIR)/xeng_spares.tsv \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xeng_$(corner).spef) $(HANDOFF_MODELS)

.PHONY: handoff handoff-1g25 handoff-views handoff-checks handoff-spares handoff-bad-inputs FORCE

# A view runs the tool that writes it, and keeps the log. A failing run
# shows the end of its log.
# $(call handoff_run,SCRIPT,LOG,ENVIRONMENT)
handoff_run = @mkdir -p $(HANDOFF_LOGS); \
              $(HANDOFF_ENV) $(3) timeout $(HANDOFF_TIMEOUT) $(PNR_RUN) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || \
              { tail -n 30 $(HANDOFF_LOGS)/$(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# The views are built from whatever layout HANDOFF_PNR holds, and never
# rebuild it, because they must come from the layout that sign-off judged.
# The checksum file changes only when that layout does.
$(HANDOFF_DIR)/layout.md5: FORCE
	@for file in $(HANDOFF_LAYOUT); do \
	  [ -f $$file ] || { echo "no $$file: build the layout of release $(HANDOFF_RELEASE) first"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@md5sum $(HANDOFF_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/xeng.gds: $(HANDOFF_DIR)/layout.md5
	cp $(HANDOFF_PNR)/final.gds $@

$(HANDOFF_DIR)/xeng.lef $(HANDOFF_DIR)/xeng.v &: flow/handoff_lef.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/layout.md5
	$(call handoff_run,flow/handoff_lef.tcl,lef)

$(HANDOFF_DIR)/xeng_pins.tcl: flow/handoff_pins.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/layout.md5
	$(call handoff_run,flow/handoff_pins.tcl,pins)

$(HANDOFF_DIR)/xeng_spares.tsv: flow/handoff_spares.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_SETTINGS) $(HANDOFF_PATCH) \
                                $(HANDOFF_DIR)/layout.md5
	$(call handoff_run,flow/handoff_spares.tcl,spares,PNR_SETTINGS=$(HANDOFF_SETTINGS) HANDOFF_PATCH=$(HANDOFF_PATCH))

$(HANDOFF_DIR)/slicing/slicing.tcl: flow/slicing.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/layout.md5
	@mkdir -p $(@D)
	cp flow/slicing.tcl flow/common.tcl flow/settings.tcl $(HANDOFF_PNR)/slicing_sites.tsv $(@D)/

# The block's constraints are delivered with the reference register of
# each clock written in, so that they read without the sign-off helper.
$(HANDOFF_DIR)/sdc/%.sdc: flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_SOURCES)/%.sdc \
                          $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xeng_$(corner).spef)
	$(call handoff_run,flow/handoff_sdc.tcl,sdc_$*,PNR_SDC=$(HANDOFF_SOURCES)/$*.sdc HANDOFF_TARGET=$@)

$(HANDOFF_DIR)/xeng_%.spef: flow/handoff_spef.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/layout.md5
	$(call handoff_run,flow/handoff_spef.tcl,spef_$*,HANDOFF_CORNER=$*)

$(HANDOFF_DIR)/xeng_resets.sdc: flow/handoff_resets.sdc
	sed -E 's/^([[:space:]]*set_max_delay) 1000 /\1 $(HANDOFF_PERIOD) /' $< > $@
	@grep -q -E '^[[:space:]]*set_max_delay $(HANDOFF_PERIOD) ' $@ || { echo "no reset bound of $(HANDOFF_PERIOD) ps in $@"; exit 1; }

$(HANDOFF_DIR)/clocks/%.tsv: flow/handoff_clocks.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/model/func.sdc $(HANDOFF_DIR)/xeng_%.spef
	$(call handoff_run,flow/handoff_clocks.tcl,clocks_$*,HANDOFF_CORNER=$* PNR_SDC=$(HANDOFF_DIR)/model/func.sdc)

$(HANDOFF_DIR)/xeng_clocks.tsv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clocks/$(corner).tsv)
	printf 'clock\tcorner\tmean_ps\tearliest_ps\tlatest_ps\tregisters\n' > $@
	cat $^ >> $@

# The models are written from each mode's constraints without their
# driving cell, which would count into every arc of the model. The shift
# model also leaves scan_en free (flow/handoff_shift.sdc gives the reason).
$(HANDOFF_DIR)/model/func.sdc: $(HANDOFF_SOURCES)/func.sdc
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q -E '^[^#]*set_driving_cell' $@ || { echo "set_driving_cell left in $@"; exit 1; }

$(HANDOFF_DIR)/model/shift.sdc: $(HANDOFF_SOURCES)/shift.sdc flow/handoff_shift.sdc
	@mkdir -p $(@D)
	@[ $$(grep -c -E '^[[:space:]]*set_case_analysis 1 \[get_ports scan_en\]' $<) -eq 1 ] || \
	  { echo "$< does not hold scan_en by one case analysis"; exit 1; }
	grep -v -E '^[[:space:]]*(set_driving_cell|set_case_analysis 1 \[get_ports scan_en\])' $< > $@
	cat flow/handoff_shift.sdc >> $@
	@! grep -q -E '^[^#]*(set_driving_cell|set_case_analysis)' $@ || { echo "driving cell or case analysis left in $@"; exit 1; }

# $(call handoff_model,MODE)
define handoff_model
$(HANDOFF_DIR)/xeng_$(1)_%.lib: flow/handoff_liberty.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/model/$(1).sdc $(HANDOFF_DIR)/xeng_%.spef
	$$(call handoff_run,flow/handoff_liberty.tcl,liberty_$(1)_$$*,HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* PNR_SDC=$(HANDOFF_DIR)/model/$(1).sdc)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model,$(mode))))

# The manifest and the read-me are written last, from the views as built.
HANDOFF_SLICING = $(addprefix $(HANDOFF_DIR)/slicing/,slicing.tcl common.tcl settings.tcl slicing_sites.tsv)

$(HANDOFF_DIR)/manifest.tsv $(HANDOFF_DIR)/README.txt &: scripts/handoff_manifest.py $(HANDOFF_VIEWS)
	python3 scripts/handoff_manifest.py --grade "$(HANDOFF_NAME)" --release $(HANDOFF_RELEASE) --reset-bound $(HANDOFF_PERIOD) \
	  $(HANDOFF_DIR) $(sort $(HANDOFF_VIEWS) $(HANDOFF_SLICING))

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/manifest.tsv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The routed block is timed in each mode and at each corner under the
# model's constraints, and the model is then timed in a wrapper under the
# same constraints.
HANDOFF_CHECK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) TMPDIR=/tmp

handoff-checks: handoff-views
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    name=$${mode}_$$corner; \
	    log=$(HANDOFF_CHECKS)/routed_$$name.log; \
	    $(HANDOFF_CHECK_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/model/$$mode.sdc \
	      HANDOFF_PORT_TIMING=$(HANDOFF_CHECKS)/routed_$$name.tsv HANDOFF_INSERTION=$(HANDOFF_CHECKS)/insertion_$$name.rpt \
	      timeout $(HANDOFF_TIMEOUT) $(call check_layout_run,scripts/check_handoff_routed.tcl) > $$log 2>&1; \
	    ( $(call check_verdict,$$log,handoff_routed_$$name) ) || failed=$$((failed + 1)); \
	    log=$(HANDOFF_CHECKS)/model_$$name.log; \
	    $(HANDOFF_CHECK_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/model/$$mode.sdc \
	      HANDOFF_PORT_TIMING=$(HANDOFF_CHECKS)/routed_$$name.tsv \
	      HANDOFF_LIBERTY=$(HANDOFF_DIR)/xeng_$$name.lib HANDOFF_WORK=$(HANDOFF_CHECKS)/model_$$name \
	      timeout $(HANDOFF_TIMEOUT) $(call check_layout_run,scripts/check_handoff_model.tcl) > $$log 2>&1; \
	    ( $(call check_verdict,$$log,handoff_model_$$name) ) || failed=$$((failed + 1)); \
	  done; \
	done; \
	log=$(HANDOFF_CHECKS)/ports.log; \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_PNR)/final.def HANDOFF_LIBERTY="$(HANDOFF_MODELS)" \
	  timeout $(HANDOFF_TIMEOUT) tclsh scripts/check_handoff_ports.tcl > $$log 2>&1; \
	( $(call check_verdict,$$log,handoff_ports) ) || failed=$$((failed + 1)); \
	log=$(HANDOFF_CHECKS)/abstract.log; \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_PNR)/final.def TECH_LEF=$(firstword $(GDS_LEFS)) \
	  MACRO_LEFS="$(filter %/fakeram_256x64.lef %/fakeregfile_128x64.lef,$(GDS_LEFS))" \
	  timeout $(HANDOFF_TIMEOUT) python3 scripts/check_handoff_abstract.py > $$log 2>&1; \
	( $(call check_verdict,$$log,handoff_abstract) ) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-spares || failed=$$((failed + 1)); \
	cat $(HANDOFF_CHECKS)/insertion_func_*.rpt 2>/dev/null; \
	echo "handoff checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# The spare check on the routed layout, which also holds the spare list to
# the cells that it counts, to their places and use, and to the free
# capacity of each region. A changed layout is judged against its patch
# list and the layout that it started from.
HANDOFF_SPARE_ENV = CHECK_DEF=$(HANDOFF_PNR)/final.def SPARE_REF_DEF=$(HANDOFF_SPARE_REF) \
                    SLICE_SITES=$(HANDOFF_PNR)/slicing_sites.tsv REGION_REPORT=$(HANDOFF_REGIONS) \
                    SPARE_PATCH=$(HANDOFF_PATCH) SPARE_START_DEF=$(HANDOFF_START_DEF) \
                    PNR_SETTINGS=$(HANDOFF_SETTINGS) TMPDIR=/tmp

handoff-spares: $(HANDOFF_DIR)/xeng_spares.tsv
	@mkdir -p $(HANDOFF_CHECKS)
	@$(HANDOFF_SPARE_ENV) SPARE_LIST=$(HANDOFF_DIR)/xeng_spares.tsv timeout $(HANDOFF_TIMEOUT) \
	  $(call check_layout_run,scripts/check_spares.tcl) > $(HANDOFF_CHECKS)/spares.log 2>&1; \
	  $(call check_verdict,$(HANDOFF_CHECKS)/spares.log,handoff_spares)

# Each check of the views is run once on a broken copy, and must fail.
handoff-bad-inputs: handoff-checks
	@$(MAKE) --no-print-directory $(HANDOFF_OTHER_ARGS) HANDOFF_PNR=$(HANDOFF_OTHER) HANDOFF_DIR=$(HANDOFF_OTHER_DIR) \
	  $(HANDOFF_OTHER_DIR)/xeng_func_SS.lib
	@$(HANDOFF_SPARE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) BAD_DIR=build/handoff_bad LAYOUT_RUN="$(call check_layout_run,)" \
	  TECH_LEF=$(firstword $(GDS_LEFS)) MACRO_LEFS="$(filter %/fakeram_256x64.lef %/fakeregfile_128x64.lef,$(GDS_LEFS))" \
	  HANDOFF_DEF=$(HANDOFF_PNR)/final.def HANDOFF_DB=$(HANDOFF_DB) OTHER_MODEL=$(HANDOFF_OTHER_DIR)/xeng_func_SS.lib \
	  bash scripts/handoff_bad_inputs.sh
	@$(MAKE) --no-print-directory handoff-trial-bad-inputs

# The integration trial reads the views as built, with no file of the
# block's database (flow/trial.mk).
handoff: handoff-checks
	@$(MAKE) --no-print-directory handoff-trial

# The views of the 1.25 GHz grade
handoff-1g25:
	@$(MAKE) --no-print-directory HANDOFF_GRADE=1g25 handoff

include flow/trial.mk
