# ============================================================================
# Makefile  Samarium-SPC build, checks and hand-off
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/synth.mk
include tools/sim.mk
include flow/flow.mk
include flow/route.mk

SIGNOFF     ?= signoff
PYTHON      ?= python3
SIGNOFF_OUT  = build/signoff

.PHONY: test model-test cases cases-check function early signoff signoff-base signoff-short

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The reference model and its cases, the RTL and bench under sign-off with
# coverage and mutants, the four-state reset check, then synthesis and the
# base outline through placement with equivalence, the early sign-off of the
# placed database, the floorplan check and the scan shift simulation. Each
# project check also runs once on its bad input, where it must fail.
test: model-test cases-check function xcheck xcheck-bad synth equiv flow_ci \
      early check_floorplan_rotated scan-sim scan-sim-bad
	@echo "all checks passed"

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# The committed cases must be what the model writes now.
cases-check: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	$(SIGNOFF) run signoff/spc.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

early: $(DESIGN_DIR)/base/3_place.def
	$(SIGNOFF) run signoff/spc.toml --early $< --out $(SIGNOFF_OUT)/early

signoff: signoff-base signoff-short

signoff-base:
	$(SIGNOFF) run signoff/spc.toml --out $(SIGNOFF_OUT)/spc

signoff-short:
	$(SIGNOFF) run signoff/spc_short.toml --out $(SIGNOFF_OUT)/spc_short

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# The small picture in the README, from the final DEF of the base outline
picture: $(DESIGN_DIR)/base/final.def scripts/layout_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_IN=$< VIEWS_DIR=$(VIEWS_DIR) RESOLUTION=3.0 \
	  PNG_OUT=doc/images/spc_base.png openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(DESIGN_DIR)/base/logs/picture.log 2>&1 || { tail -5 $(DESIGN_DIR)/base/logs/picture.log; exit 1; }
