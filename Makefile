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

# The hand-off rules name sign-off reports in their prerequisites
include flow/handoff.mk

.PHONY: test model-test cases cases-check function early signoff signoff-base signoff-short \
        signoff-scripts check_final picture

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

# Both outlines from the frozen netlist to GDS, the sign-off command on each,
# then the project's own checks of the final layouts: the floorplan targets,
# the pin comparison, the scan shift simulation and the four-state check.
signoff: signoff-base signoff-short signoff-scripts

signoff-base: $(DESIGN_DIR)/base/final.gds
	$(SIGNOFF) run signoff/spc.toml --out $(SIGNOFF_OUT)/spc

signoff-short: $(DESIGN_DIR)/short/final.gds
	$(SIGNOFF) run signoff/spc_short.toml --out $(SIGNOFF_OUT)/spc_short

signoff-scripts: compare_pins xcheck
	$(MAKE) check_final OUTLINE=base
	$(MAKE) check_final OUTLINE=short
	$(MAKE) scan-sim OUTLINE=base SCAN_DB=$(DESIGN_DIR)/base/6_final.odb
	$(MAKE) scan-sim OUTLINE=short SCAN_DB=$(DESIGN_DIR)/short/6_final.odb

# The floorplan targets on the final layout of one outline
check_final: $(RUN_DIR)/final.def scripts/check_floorplan.tcl
	mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	RUN_DIR=$(RUN_DIR) VIEWS_DIR=$(VIEWS_DIR) OUTLINE=$(OUTLINE) PLACED_DEF=$< CHECK_STAGE=final \
	  CHECK_REPORT=$(RUN_DIR)/reports/final_check.txt \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(RUN_DIR)/logs/final_check.log 2>&1 \
	  || { cat $(RUN_DIR)/reports/final_check.txt; exit 1; }
	cat $(RUN_DIR)/reports/final_check.txt

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# The small picture in the README, from the final DEF of the base outline
picture: $(DESIGN_DIR)/base/final.def scripts/layout_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_IN=$< VIEWS_DIR=$(VIEWS_DIR) RESOLUTION=3.0 \
	  PNG_OUT=doc/images/spc_base.png openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(DESIGN_DIR)/base/logs/picture.log 2>&1 || { tail -5 $(DESIGN_DIR)/base/logs/picture.log; exit 1; }
