# ============================================================================
# handoff.mk : hand-off views of the routed block and their checks
# ============================================================================

HANDOFF_DIR      := build/handoff

# Release 1.2 hands off the layout of the clip-flag ECO. HANDOFF_PNR=build/pnr
# gives the views of release 1.1.
HANDOFF_PNR      ?= $(ECO_PNR)
HANDOFF_CORNERS  := SS FF
HANDOFF_DB       := $(HANDOFF_PNR)/6_2_final.odb
HANDOFF_LAYOUT   := $(HANDOFF_DB) $(HANDOFF_PNR)/final.def $(HANDOFF_PNR)/final.gds
HANDOFF_SCRIPTS  := flow/common.tcl flow/settings.tcl flow/handoff_settings.tcl
HANDOFF_ENV       = TMPDIR=/tmp LAYOUT_THREADS=$(LAYOUT_THREADS) PNR_BUILD=$(HANDOFF_PNR) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_CHECKS   := $(HANDOFF_DIR)/checks

# Every view and check run is stopped after this many seconds, and fails.
HANDOFF_TIMEOUT  := 1200

# The constraints that sign-off reads, in the order of its modes
SIGNOFF_SDC      := $(shell python3 -c "import tomllib; print(' '.join(f for mode in tomllib.load(open('$(SIGNOFF_CONFIG)', 'rb'))['mode'] for f in mode['sdc']))")
MODEL_SDC        := constraints/func.sdc

HANDOFF_VIEWS    := $(HANDOFF_DIR)/xeng.gds $(HANDOFF_DIR)/xeng.lef $(HANDOFF_DIR)/xeng.v \
                    $(HANDOFF_DIR)/xeng_pins.tcl $(HANDOFF_DIR)/slicing/slicing.tcl \
                    $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(SIGNOFF_SDC))) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xeng_$(corner).spef $(HANDOFF_DIR)/xeng_$(corner).lib)

.PHONY: handoff handoff-views handoff-checks FORCE

# A view runs the tool that writes it, and keeps the log. A failing run
# shows the end of its log.
# $(call handoff_run,SCRIPT,LOG,ENVIRONMENT)
handoff_run = @mkdir -p $(HANDOFF_LOGS); \
              $(HANDOFF_ENV) $(3) timeout $(HANDOFF_TIMEOUT) $(PNR_RUN) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || \
              { tail -n 30 $(HANDOFF_LOGS)/$(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# The views are built from whatever layout build/pnr holds, and never
# rebuild it, because they must come from the layout that sign-off judged.
# The checksum file changes only when that layout does.
$(HANDOFF_DIR)/layout.md5: FORCE
	@for file in $(HANDOFF_LAYOUT); do \
	  [ -f $$file ] || { echo "no $$file: run make final first"; exit 1; }; \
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

$(HANDOFF_DIR)/slicing/slicing.tcl: flow/slicing.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/layout.md5
	@mkdir -p $(@D)
	cp flow/slicing.tcl flow/common.tcl flow/settings.tcl $(HANDOFF_PNR)/slicing_sites.tsv $(@D)/

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/xeng_%.spef: flow/handoff_spef.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/layout.md5
	$(call handoff_run,flow/handoff_spef.tcl,spef_$*,HANDOFF_CORNER=$*)

# The models are written from the functional constraints without their
# driving cell, which would count into every arc of the model.
$(HANDOFF_DIR)/model/func.sdc: $(MODEL_SDC)
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q -E '^[^#]*set_driving_cell' $@ || { echo "set_driving_cell left in $@"; exit 1; }

$(HANDOFF_DIR)/xeng_%.lib: flow/handoff_liberty.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/model/func.sdc $(HANDOFF_DIR)/xeng_%.spef
	$(call handoff_run,flow/handoff_liberty.tcl,liberty_$*,HANDOFF_CORNER=$* PNR_SDC=$(HANDOFF_DIR)/model/func.sdc)

handoff-views: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The routed block is timed at each corner under the model's constraints,
# and the model is then timed in a wrapper under the same constraints.
HANDOFF_CHECK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_DIR)/model/func.sdc TMPDIR=/tmp

handoff-checks: handoff-views
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECKS)/routed_$$corner.log; \
	  $(HANDOFF_CHECK_ENV) HANDOFF_CORNER=$$corner HANDOFF_PORT_TIMING=$(HANDOFF_CHECKS)/routed_$$corner.tsv \
	    HANDOFF_INSERTION=$(HANDOFF_CHECKS)/insertion_$$corner.rpt \
	    timeout $(HANDOFF_TIMEOUT) $(call check_layout_run,scripts/check_handoff_routed.tcl) > $$log 2>&1; \
	  ( $(call check_verdict,$$log,handoff_routed_$$corner) ) || failed=$$((failed + 1)); \
	  log=$(HANDOFF_CHECKS)/model_$$corner.log; \
	  $(HANDOFF_CHECK_ENV) HANDOFF_CORNER=$$corner HANDOFF_PORT_TIMING=$(HANDOFF_CHECKS)/routed_$$corner.tsv \
	    HANDOFF_LIBERTY=$(HANDOFF_DIR)/xeng_$$corner.lib HANDOFF_WORK=$(HANDOFF_CHECKS)/model_$$corner \
	    timeout $(HANDOFF_TIMEOUT) $(call check_layout_run,scripts/check_handoff_model.tcl) > $$log 2>&1; \
	  ( $(call check_verdict,$$log,handoff_model_$$corner) ) || failed=$$((failed + 1)); \
	done; \
	log=$(HANDOFF_CHECKS)/ports.log; \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_PNR)/final.def \
	  HANDOFF_LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xeng_$(corner).lib)" \
	  timeout $(HANDOFF_TIMEOUT) tclsh scripts/check_handoff_ports.tcl > $$log 2>&1; \
	( $(call check_verdict,$$log,handoff_ports) ) || failed=$$((failed + 1)); \
	cat $(HANDOFF_CHECKS)/insertion_*.rpt 2>/dev/null; \
	echo "handoff checks: $$failed failed"; \
	[ $$failed -eq 0 ]

handoff: handoff-checks
