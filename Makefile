# ============================================================================
# Makefile : Bakuriani-XENG build, checks and sign-off
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/xeng.toml

include flow/synth.mk
include flow/layout.mk
include flow/checks.mk
include flow/grade_1g25.mk
include flow/handoff.mk
include flow/eco_metal.mk
include flow/l3.mk

PLACED_DEF     := $(PNR_DIR)/3_5_detail_place.def
UNIT_TESTS     := model lane ct tx ring

.PHONY: help ci ci-signoff ci-early l3-ci-bench unit cases signoff

help:
	@echo "make ci        checks that run on every landing"
	@echo "make unit      unit tests of the model and the RTL units"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make synth     synthesis; make place: layout to detailed placement"
	@echo "make final     layout to routed DEF and GDS"
	@echo "make handoff   hand-off views of the release 1.6 masks and their checks (HANDOFF_RELEASE=1.5 for 1.5)"
	@echo "make grade-final  the 1.25 GHz grade's layout in build/1g25"
	@echo "make eco-final the metal-only change of eco/tag on a copy of the routed 1.0 GHz layout"
	@echo "make eco-final-1g25  the same change on a copy of the 1.25 GHz grade's layout"
	@echo "make eco-checks, eco-checks-1g25  the project checks on the changed layouts"
	@echo "make l3-final  the three-lane derivative's layout in build/l3; make l3-checks its project checks"
	@echo "make signoff   sign-off and project checks of both grades, both changes and the derivative (outside CI)"

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------

ci: ci-signoff unit place layout_check check-spares eqcheck-placed ci-early grade-ci eco-ci l3-ci-bench l3-ci

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# The derivative's bench at three lanes, and its runs with the sharing
# checks bound in
l3-ci-bench: l3-source
	signoff run $(L3_CONFIG) --only lock,design,bench --out build/signoff/ci_l3
	tests/share/run.sh

unit:
	@for unit in $(UNIT_TESTS); do \
	  echo "unit test: $$unit"; \
	  tests/unit/$$unit/run.sh || exit 1; \
	done

# ----------------------------------------------------------------------------
# Generated vectors
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_ARGS ?= -j 8

# The 1.0 GHz and 1.25 GHz grades of release 1.5, the change of each and
# the three-lane derivative are judged in turn, each by the command and by
# the project checks. Every part runs even when one before it fails, so
# that every miss is seen. A change or derivative whose build fails is not
# judged, so that no older layout of it can pass in its place.
signoff: final grade-final grade-source
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks-final || status=1; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) grade-checks || status=1; \
	if $(MAKE) eco-source eco-synth eco-final; then \
	  signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) eco-checks || status=1; \
	else \
	  echo "FAIL $(ECO_CONFIG): the change of the 1.0 GHz layout was not built"; status=1; \
	fi; \
	if $(MAKE) eco-source-1g25 eco-synth-1g25 eco-final-1g25; then \
	  signoff run $(ECO_GRADE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) eco-checks-1g25 || status=1; \
	else \
	  echo "FAIL $(ECO_GRADE_CONFIG): the change of the 1.25 GHz layout was not built"; status=1; \
	fi; \
	if $(MAKE) l3-source l3-final; then \
	  signoff run $(L3_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) l3-checks || status=1; \
	else \
	  echo "FAIL $(L3_CONFIG): the derivative's layout was not built"; status=1; \
	fi; \
	exit $$status
