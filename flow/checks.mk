# ============================================================================
# checks.mk : own checks run beside the sign-off command
# ============================================================================

include tools/checks.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Every check reads the layout that these name. They default to the placed
# design, and checks-final points them at the final database.
PNR_DIR         ?= build/pnr
CHECK_DIR       := build/checks
CHECK_NETLIST   ?= $(PNR_DIR)/3_5_detail_place.v
CHECK_DEF       ?= $(PNR_DIR)/3_5_detail_place.def
CHECK_START_DEF ?= $(PNR_DIR)/2_1_floorplan.def
CHECK_CHAINS    ?= $(PNR_DIR)/reports/3_3_scan_chains.rpt
CHECK_SITES     ?= $(PNR_DIR)/slicing_sites.tsv
CHECK_SDC       ?= constraints/func.sdc
CHECK_SEED      ?= 1

FINAL_DEF       ?= $(PNR_DIR)/final.def
FINAL_NETLIST   ?= $(PNR_DIR)/6_2_final.v

RTL_FILES    ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LIBERTY_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HAND_MODELS  := tb/models/ICGx1_ASAP7_75t_L.sv tests/models/ICGx3_ASAP7_75t_L.sv \
                tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
CELL_DIR      = $(CHECK_DIR)/cells/$(notdir $(basename $(CHECK_NETLIST)))
GATE_FILES    = $(CELL_DIR)/cells.v $(CELL_DIR)/physical.v $(HAND_MODELS) $(CHECK_NETLIST)

CHECK_TARGETS := check-scan check-xcheck check-outline check-slvt check-pins check-slicing check-clocks \
                 check-sources check-hold check-spares

# A check passes on exit status 0 with at least one PASS line and no FAIL
# line in its log, so a run that stops early or reports nothing fails.
# $(call check_verdict,LOG,NAME)
define check_verdict
status=$$?; grep -h -E '^(PASS|FAIL|FIGURE|note)' $(1); \
if [ $$status -ne 0 ] || grep -q '^FAIL' $(1) || ! grep -q '^PASS' $(1); then \
  echo "FAIL $(2): exit status $$status, see $(1)"; exit 1; \
fi
endef

.PHONY: checks checks-final power_sources check-spares-bad-inputs check-hold-bad-input $(CHECK_TARGETS)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

checks:
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$(($(words $(CHECK_TARGETS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

checks-final:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FINAL_NETLIST) \
	  CHECK_CHAINS=$(PNR_DIR)/reports/4_1_scan_chains.rpt

# ----------------------------------------------------------------------------
# Cell models of the netlist
# ----------------------------------------------------------------------------

$(CHECK_DIR)/cells/%/cells.v: $(CHECK_NETLIST) scripts/cell_models.py scripts/netlist.py $(HAND_MODELS)
	@mkdir -p $(@D)
	@python3 -B scripts/cell_models.py --liberty-dir $(LIBERTY_DIR) --out $(@D) \
	  $(addprefix --model ,$(HAND_MODELS)) $(CHECK_NETLIST) > $(@D)/models.log 2>&1; \
	  $(call check_verdict,$(@D)/models.log,cell_models)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan: $(CELL_DIR)/cells.v
	@mkdir -p $(CHECK_DIR)/scan
	@python3 -B scripts/scan_chains.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_DIR)/scan/chains.f \
	  > $(CHECK_DIR)/scan/trace.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/scan/trace.log,scan_trace)
	@$(call check_gate_sim_run,$(GATE_FILES) tests/scan/scan_tb.sv,scan_tb,$(CHECK_SEED),$(CHECK_DIR)/scan/chains.f) \
	  > $(CHECK_DIR)/scan/shift.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/scan/shift.log,scan_shift)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

check-xcheck: $(CELL_DIR)/cells.v
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(call check_sim_run,$(HAND_MODELS) $(RTL_FILES) tests/xcheck/xcheck_tb.sv +view=rtl,xcheck_tb,$(CHECK_SEED)) \
	  > $(CHECK_DIR)/xcheck/rtl.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/xcheck/rtl.log,xcheck_rtl)
	@$(call check_gate_sim_run,$(GATE_FILES) tests/xcheck/xcheck_tb.sv +view=netlist,xcheck_tb,$(CHECK_SEED)) \
	  > $(CHECK_DIR)/xcheck/netlist.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/xcheck/netlist.log,xcheck_netlist)

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------

CHECK_LAYOUT_ENV = CHECK_DEF=$(CHECK_DEF) START_DEF=$(CHECK_START_DEF) SLICE_SITES=$(CHECK_SITES) \
                   CHECK_SDC=$(CHECK_SDC) TMPDIR=/tmp

check-outline check-slvt check-pins check-slicing: check-%:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_LAYOUT_ENV) $(call check_layout_run,scripts/check_$*.tcl) > $(CHECK_DIR)/$*.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/$*.log,$*)

# The clock figures are read on extracted wires, one corner a session, so
# that no corner's latency leaks into another's. CHECK_SPEF_SS and
# CHECK_SPEF_FF may name sign-off's parasitics in place of the extraction.
CHECK_CORNERS ?= SS FF

check-clocks:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  $(CHECK_LAYOUT_ENV) CHECK_DIR=$(CHECK_DIR) CHECK_CORNER=$$corner \
	    $(call check_layout_run,scripts/check_clocks.tcl) > $(CHECK_DIR)/clocks_$$corner.log 2>&1; \
	  ( $(call check_verdict,$(CHECK_DIR)/clocks_$$corner.log,clocks_$$corner) ) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Power feed points
# ----------------------------------------------------------------------------

# The sign-off configuration lists the chip's M8 crossings as the block's
# power sources. The list is written from a layout and committed, so it must
# still match the straps of the layout being judged.
POWER_SOURCES := signoff/xeng.sources.toml

power_sources: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) $(POWER_SOURCES)

check-sources:
	@mkdir -p $(CHECK_DIR)/sources
	@{ python3 scripts/power_sources.py $(CHECK_DEF) $(CHECK_DIR)/sources/$(notdir $(POWER_SOURCES)) && \
	  if cmp -s $(CHECK_DIR)/sources/$(notdir $(POWER_SOURCES)) $(POWER_SOURCES); then \
	    echo "PASS sources: $(POWER_SOURCES) matches the M7 straps of $(CHECK_DEF)"; \
	  else \
	    echo "FAIL sources: $(POWER_SOURCES) differs from the M7 straps of $(CHECK_DEF) (make power_sources)"; \
	  fi; } > $(CHECK_DIR)/sources/check.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/sources/check.log,sources)

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The channels are sized for 2,500 hold buffers (specification, sections
# 6.3 and 7.4), and chains ordered on the built tree need few on scan-in
# pins. The station input registers take fewer than the 606 of release
# 1.4.1 (specification, section 8.3).
HOLD_BUFFERS_MAX         := 2500
HOLD_BUFFERS_SCAN_IN_MAX := 400
HOLD_BUFFERS_STATION_MAX := 605
HOLD_BUFFERS_ARGS        := --max-total $(HOLD_BUFFERS_MAX) --max-scan-in $(HOLD_BUFFERS_SCAN_IN_MAX) \
                            --max-station-inputs $(HOLD_BUFFERS_STATION_MAX)

check-hold:
	@mkdir -p $(CHECK_DIR)/hold
	@python3 -B scripts/hold_buffers.py $(CHECK_DEF) $(HOLD_BUFFERS_ARGS) > $(CHECK_DIR)/hold/check.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/hold/check.log,hold_buffers)

# A copy of the judged DEF with 606 more hold buffers on station input
# registers must fail the check on that limit alone.
check-hold-bad-input:
	@mkdir -p $(CHECK_DIR)/hold_bad
	@python3 -B scripts/hold_buffers_bad.py $(CHECK_DEF) $(CHECK_DIR)/hold_bad/station.def 606
	@python3 -B scripts/hold_buffers.py $(CHECK_DIR)/hold_bad/station.def $(HOLD_BUFFERS_ARGS) \
	  > $(CHECK_DIR)/hold_bad/check.log 2>&1; status=$$?; \
	  grep -h -E '^(PASS|FAIL|FIGURE)' $(CHECK_DIR)/hold_bad/check.log; \
	  if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(CHECK_DIR)/hold_bad/check.log)" -eq 1 ] && \
	     grep -q '^FAIL hold_buffers: .* station input registers' $(CHECK_DIR)/hold_bad/check.log; then \
	    echo "PASS hold_buffers bad input: the station input limit fails the broken copy"; \
	  else \
	    echo "FAIL hold_buffers bad input: exit status $$status, see $(CHECK_DIR)/hold_bad/check.log"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare stage's DEF is the reference for the places of the spares, and
# the region stage's report gives the unit area of each region.
CHECK_SPARE_REF ?= $(PNR_DIR)/3_4_spares.def
CHECK_REGIONS   ?= $(PNR_DIR)/reports/2_3_regions.rpt
CHECK_SPARE_ENV  = $(CHECK_LAYOUT_ENV) SPARE_REF_DEF=$(CHECK_SPARE_REF) REGION_REPORT=$(CHECK_REGIONS) \
                   PNR_SETTINGS=$(PNR_SETTINGS)

check-spares:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_SPARE_ENV) $(call check_layout_run,scripts/check_spares.tcl) > $(CHECK_DIR)/spares.log 2>&1; \
	  $(call check_verdict,$(CHECK_DIR)/spares.log,spares)

# Broken copies of the judged DEF, each of which must fail the spare check
# with its own line
check-spares-bad-inputs:
	@$(CHECK_SPARE_ENV) BAD_DIR=$(CHECK_DIR)/spares_bad LAYOUT_RUN="$(call check_layout_run,)" \
	  bash scripts/check_spares_bad.sh
