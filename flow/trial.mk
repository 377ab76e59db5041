# ============================================================================
# trial.mk : chip integration trial of the hand-off views
# ============================================================================

# The trial reads only the views in HANDOFF_DIR, the kit and the SRAM
# views, never the block's database. It does not build the views, so that
# it can be pointed at any copy of them.
TRIAL_DIR      ?= $(HANDOFF_DIR)/trial
TRIAL_MODES    := func shift
TRIAL_CORNERS  := SS FF
TRIAL_CLOCKS   ?= $(HANDOFF_DIR)/xeng_clocks.tsv
TRIAL_RESETS   ?= $(HANDOFF_DIR)/xeng_resets.sdc
TRIAL_MODELS    = $(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),$(HANDOFF_DIR)/xeng_$(mode)_$(corner).lib))
TRIAL_LOGS      = $(TRIAL_DIR)/logs
TRIAL_ENV       = TMPDIR=/tmp LAYOUT_THREADS=$(LAYOUT_THREADS) PNR_BUILD=$(TRIAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
                  TRIAL_DIR=$(TRIAL_DIR) TRIAL_PERIOD=$(HANDOFF_PERIOD)

# Each session is stopped after this many seconds, and fails. The route
# takes seconds, so a long one is a fault to read in its log.
TRIAL_TIMEOUT  := 600

.PHONY: handoff-trial

# Every step runs even when one before it fails, so that every miss is
# seen. Only a missing top stops the trial at once. Each netlist session
# reads one mode's constraints, and the first also compares the ports of
# every view.
handoff-trial:
	@rm -rf $(TRIAL_LOGS)
	@mkdir -p $(TRIAL_LOGS)
	@rm -f $(TRIAL_DIR)/xeng_trial.* $(TRIAL_DIR)/xeng_trial_*.spef $(TRIAL_DIR)/*.rpt $(TRIAL_DIR)/*.sdc
	@python3 -B scripts/trial_top.py $(HANDOFF_DIR)/xeng.v $(TRIAL_DIR)/xeng_trial.v > $(TRIAL_LOGS)/top.log 2>&1 || \
	  { cat $(TRIAL_LOGS)/top.log; echo "FAIL trial_top: no top from $(HANDOFF_DIR)/xeng.v"; exit 1; }
	@failed=0; \
	$(TRIAL_ENV) timeout $(TRIAL_TIMEOUT) $(PNR_RUN) flow/trial_route.tcl > $(TRIAL_LOGS)/route.log 2>&1 || \
	  { status=$$?; tail -n 30 $(TRIAL_LOGS)/route.log; \
	    echo "FAIL trial_route: exit status $$status, see $(TRIAL_LOGS)/route.log"; failed=$$((failed + 1)); }; \
	log=$(TRIAL_LOGS)/routing.log; \
	$(TRIAL_ENV) timeout $(TRIAL_TIMEOUT) $(call check_layout_run,scripts/trial_routing.tcl) > $$log 2>&1; \
	( $(call check_verdict,$$log,trial_routing) ) || failed=$$((failed + 1)); \
	models="$(TRIAL_MODELS)"; \
	for mode in $(TRIAL_MODES); do \
	  log=$(TRIAL_LOGS)/netlist_$$mode.log; \
	  $(TRIAL_ENV) TRIAL_MODELS="$$models" TRIAL_BLOCK_SDC=$(HANDOFF_DIR)/sdc/$$mode.sdc \
	    timeout $(TRIAL_TIMEOUT) $(call check_layout_run,scripts/trial_netlist.tcl) > $$log 2>&1; \
	  ( $(call check_verdict,$$log,trial_netlist_$$mode) ) || failed=$$((failed + 1)); \
	  models=""; \
	done; \
	for mode in $(TRIAL_MODES); do \
	  for corner in $(TRIAL_CORNERS); do \
	    log=$(TRIAL_LOGS)/timing_$${mode}_$$corner.log; \
	    $(TRIAL_ENV) TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_MODEL=$(HANDOFF_DIR)/xeng_$${mode}_$$corner.lib \
	      TRIAL_CLOCKS=$(TRIAL_CLOCKS) TRIAL_RESETS=$(TRIAL_RESETS) \
	      timeout $(TRIAL_TIMEOUT) $(PNR_RUN) flow/trial_timing.tcl > $$log 2>&1; \
	    ( $(call check_verdict,$$log,trial_timing_$${mode}_$$corner) ) || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "handoff trial: $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case breaks one view of a copy and must fail the trial with the
# check that guards that view.
TRIAL_BAD_DIR ?= $(TRIAL_DIR)/bad

.PHONY: handoff-trial-bad-inputs

handoff-trial-bad-inputs:
	@mkdir -p $(TRIAL_BAD_DIR)
	@timeout 3600 python3 -B scripts/trial_bad_inputs.py $(HANDOFF_DIR) $(TRIAL_BAD_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) HANDOFF_GRADE=$(HANDOFF_GRADE) \
	  > $(TRIAL_BAD_DIR)/cases.log 2>&1; \
	  $(call check_verdict,$(TRIAL_BAD_DIR)/cases.log,trial_bad_inputs)
