# ============================================================================
# Makefile  Samarium-SPC build, checks and hand-off
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Layouts: one in each outline, from the same netlist, each with its own
# folder and sign-off name
SIGNOFF_NAME_base   = spc
SIGNOFF_NAME_short  = spc_short
RELEASE_LAYOUTS    := base short

# The outline of a layout, and the layout of the same kind in each outline
outline_of    = $(1)
base_layout   = $(patsubst short%,base%,$(1))
short_layout  = $(patsubst base%,short%,$(1))

include flow/content.mk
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

.PHONY: test model-test cases cases-check function early signoff pin-reference compare-pins-release \
        signoff-scripts check_final picture integration-figures integration-figures-bad \
        rebuild-check rebuild-check-bad paths paths-bad sram-hold sram-hold-bad power-analysis power-analysis-bad \
        reset-crossings reset-crossings-bad

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The reference model and its cases, the RTL and bench under sign-off with
# coverage and mutants, the four-state reset check, the port traces of every
# bench run against release 1.1, the SRAM port gate case, then synthesis and the
# base outline through placement with equivalence, the early sign-off of the
# placed database, the floorplan check, the scan shift simulation and the
# rebuild check. Each project check also runs once on its bad input, where it
# must fail.
test: model-test cases-check function xcheck xcheck-bad port-traces port-traces-bad sram-gate-case sram-gate-case-bad \
      synth reset-crossings reset-crossings-bad equiv flow_ci early check_floorplan_rotated check_floorplan_spares scan-sim scan-sim-bad paths-bad \
      rebuild-check rebuild-check-bad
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

# The placed base outline
early: $(DESIGN_DIR)/base/3_place.def
	$(SIGNOFF) run signoff/spc.toml --early $< --out $(SIGNOFF_OUT)/early

# The release: both outlines from the synthesized netlist, and the sign-off
# command on each layout. Then the project's own checks of those layouts: the
# floorplan targets, the pin comparison, the scan shift simulation, the
# four-state check, the integration figures, the power analysis, the worst
# paths and the SRAM hold slack. The checks start once both layouts are
# signed off, so that make -j2 builds and signs off the two outlines side by
# side.
signoff:
	$(MAKE) $(foreach layout,$(RELEASE_LAYOUTS),signoff-$(layout))
	$(MAKE) signoff-scripts

signoff-base signoff-short: $(SYNTH_DIR)/spc.v

signoff-%: $(DESIGN_DIR)/%/final.gds
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME_$*).toml --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME_$*)

# The final-layout checks of one layout
define layout_checks
	$(MAKE) check_final OUTLINE=$(1)
	$(MAKE) scan-sim OUTLINE=$(1) SCAN_DB=$(DESIGN_DIR)/$(1)/6_final.odb \
	  SCAN_CHAINS=$(DESIGN_DIR)/$(call outline_of,$(1))/reports/scan_chains.txt
	$(MAKE) integration-figures OUTLINE=$(1)
	$(MAKE) sram-hold OUTLINE=$(1)
	$(MAKE) power-analysis OUTLINE=$(1)
endef

signoff-scripts: compare_pins compare-pins-release xcheck
	$(call layout_checks,base)
	$(call layout_checks,short)
	$(MAKE) integration-figures-bad OUTLINE=base
	$(MAKE) power-analysis-bad OUTLINE=base
	$(MAKE) paths
	$(MAKE) sram-hold-bad OUTLINE=base

# Hold slack at the SRAM input pins at the slow and fast corners, each in a
# session of its own with sign-off's parasitics
sram_hold_corner = CORNER=$(1) RUN_DIR=$(RUN_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECK_SDC=$(2) \
  SPEF=$(PARASITICS_DIR)/$(CORNER_LIBRARY_$(1)).spef HOLD_OUT=$(RUN_DIR)/reports/sram_hold_$(1).txt \
  $(PNR_RUN) scripts/sram_hold.tcl > $(RUN_DIR)/logs/sram_hold_$(1).log 2>&1

sram-hold: scripts/sram_hold.tcl
	mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	$(call sram_hold_corner,slow,$(SDC)) || { tail -5 $(RUN_DIR)/logs/sram_hold_slow.log; exit 1; }
	$(call sram_hold_corner,fast,$(SDC)) || { tail -5 $(RUN_DIR)/logs/sram_hold_fast.log; exit 1; }
	tail -n 1 $(RUN_DIR)/reports/sram_hold_slow.txt $(RUN_DIR)/reports/sram_hold_fast.txt

# The report must fail under constraints that time no path into the SRAMs
sram-hold-bad: scripts/sram_hold.tcl
	mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	echo 'set_load 0.010 [all_outputs]' > $(RUN_DIR)/reports/no_clock.sdc
	! CORNER=fast RUN_DIR=$(RUN_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECK_SDC=$(RUN_DIR)/reports/no_clock.sdc \
	  SPEF=$(PARASITICS_DIR)/$(CORNER_LIBRARY_fast).spef HOLD_OUT=$(RUN_DIR)/reports/sram_hold_bad.txt \
	  $(PNR_RUN) scripts/sram_hold.tcl > $(RUN_DIR)/logs/sram_hold_bad.log 2>&1
	grep -q 'no hold path' $(RUN_DIR)/logs/sram_hold_bad.log

# Worst setup path at the slow corner and worst hold path at the fast corner
# of each outline in functional mode, from the sign-off reports
WORST_PATH_REPORTS = $(foreach name,$(foreach layout,$(RELEASE_LAYOUTS),$(SIGNOFF_NAME_$(layout))),\
  $(SIGNOFF_OUT)/$(name)/timing/func/ss_100C_1v60/setup.rpt \
  $(SIGNOFF_OUT)/$(name)/timing/func/ff_n40C_1v95/hold.rpt)

paths: scripts/worst_paths.py
	$(PYTHON) scripts/worst_paths.py $(WORST_PATH_REPORTS)

# The summary must fail on a file that holds no timing path
paths-bad: scripts/worst_paths.py
	! $(PYTHON) scripts/worst_paths.py README.md

# The floorplan targets on the final layout of one outline
check_final: $(RUN_DIR)/final.def scripts/check_floorplan.tcl scripts/scan_trace.tcl
	mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	RUN_DIR=$(RUN_DIR) VIEWS_DIR=$(VIEWS_DIR) OUTLINE=$(call outline_of,$(OUTLINE)) PLACED_DEF=$< CHECK_STAGE=final \
	  SPARE_USE=none \
	  CHECK_REPORT=$(RUN_DIR)/reports/final_check.txt \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(RUN_DIR)/logs/final_check.log 2>&1 \
	  || { cat $(RUN_DIR)/reports/final_check.txt; exit 1; }
	cat $(RUN_DIR)/reports/final_check.txt

# ----------------------------------------------------------------------------
# Pins of release 1.1
# ----------------------------------------------------------------------------
# The die and pins of each outline in release 1.1, cut from the final DEFs of
# its layouts (commit a76fae5) by `make pin-reference RELEASE_DEF=DEF
# PIN_REFERENCE=FILE`. Every layout must keep them exactly.
PIN_REFERENCE_base  = signoff/release_1_1_pins_base.def
PIN_REFERENCE_short = signoff/release_1_1_pins_short.def

pin-reference:
	{ echo "# Die and pins of release 1.1, cut from $(notdir $(RELEASE_DEF)) (sha256 $$(sha256sum < $(RELEASE_DEF) | cut -c1-8)) by make pin-reference"; \
	  awk '/^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) /; /^PINS /,/^END PINS/' $(RELEASE_DEF); \
	  echo "END DESIGN"; } > $(PIN_REFERENCE)

compare-pins-release: scripts/compare_pins.tcl
	$(foreach layout,$(RELEASE_LAYOUTS),$(TCLSH) scripts/compare_pins.tcl -same $(PIN_REFERENCE_$(layout)) \
	  $(DESIGN_DIR)/$(layout)/final.def | tee $(DESIGN_DIR)/$(layout)/reports/pin_comparison_release_1_1.txt;)

# ----------------------------------------------------------------------------
# Integration figures
# ----------------------------------------------------------------------------
# Clock insertion delays of one outline at three corners, each corner in a
# session of its own with the parasitics that sign-off extracted from the
# final layout. Then the outline, supply straps, pins and scan chains of the
# final database, and for the shorter outline its final pins against the
# base outline's. The layouts are not prerequisites, so that these targets
# measure finished layouts and never start the flow. A missing file fails.
PARASITICS_DIR        ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME_$(OUTLINE))/parasitics
CORNER_LIBRARY_slow    = ss_100C_1v60
CORNER_LIBRARY_typical = tt_025C_1v80
CORNER_LIBRARY_fast    = ff_n40C_1v95
INTEGRATION_CORNERS   := slow typical fast
INTEGRATION_SCRIPTS   := scripts/clock_insertion.tcl scripts/clock_table.tcl \
                         scripts/layout_summary.tcl scripts/scan_trace.tcl scripts/compare_pins.tcl

define clock_corner
	FINAL_DB=$(RUN_DIR)/6_final.odb CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) \
	  SPEF=$(PARASITICS_DIR)/$(CORNER_LIBRARY_$(1)).spef \
	  CLOCK_REPORT=$(RUN_DIR)/reports/clock_insertion_$(1).txt \
	  $(PNR_RUN) scripts/clock_insertion.tcl > $(RUN_DIR)/logs/clock_insertion_$(1).log 2>&1 \
	  || { grep -E '^Error' $(RUN_DIR)/logs/clock_insertion_$(1).log || tail -5 $(RUN_DIR)/logs/clock_insertion_$(1).log; exit 1; }

endef

integration-figures: $(INTEGRATION_SCRIPTS)
	mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	rm -f $(RUN_DIR)/reports/clock_insertion*.txt $(RUN_DIR)/reports/layout_summary.txt
	$(foreach corner,$(INTEGRATION_CORNERS),$(call clock_corner,$(corner)))
	$(TCLSH) scripts/clock_table.tcl $(call outline_of,$(OUTLINE)) \
	  $(foreach corner,$(INTEGRATION_CORNERS),$(RUN_DIR)/reports/clock_insertion_$(corner).txt) \
	  > $(RUN_DIR)/reports/clock_insertion.txt || { rm -f $(RUN_DIR)/reports/clock_insertion.txt; exit 1; }
	cat $(RUN_DIR)/reports/clock_insertion.txt
	LAYOUT=$(RUN_DIR)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) SUMMARY_REPORT=$(RUN_DIR)/reports/layout_summary.txt \
	  $(PNR_RUN) scripts/layout_summary.tcl > $(RUN_DIR)/logs/layout_summary.log 2>&1 \
	  || { tail -20 $(RUN_DIR)/logs/layout_summary.log; exit 1; }
	cat $(RUN_DIR)/reports/layout_summary.txt
	if [ "$(call outline_of,$(OUTLINE))" = short ]; then \
	  $(TCLSH) scripts/compare_pins.tcl $(DESIGN_DIR)/$(call base_layout,$(OUTLINE))/final.def $(RUN_DIR)/final.def \
	    > $(RUN_DIR)/reports/pin_comparison_final.txt \
	    || { cat $(RUN_DIR)/reports/pin_comparison_final.txt; exit 1; }; \
	  cat $(RUN_DIR)/reports/pin_comparison_final.txt; \
	fi

# The clock figures must fail on a missing file, on another outline's
# parasitics and on a corner report with a line that does not parse, and the
# summary on a final DEF with one scan output cut off its chain.
integration-figures-bad: $(INTEGRATION_SCRIPTS)
	PNR_RUN='$(PNR_RUN)' TCLSH=$(TCLSH) BUILD=$(BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	  LAYOUT_NAME=$(OUTLINE) OTHER_SIGNOFF=$(SIGNOFF_NAME_$(call short_layout,$(OUTLINE))) \
	  bash tests/integration_figures_bad.sh

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------
# Every flop, latch, clock gate and SRAM of one domain whose data, enable or
# select pins reach, through logic, a flop that the other domain's reset
# clears asynchronously, on the synthesized netlist in functional mode. The
# stages of the reset synchronizers that bring one domain's reset into the
# other are listed apart. The full list is in report.txt.
RESET_CROSSINGS_DIR = $(DESIGN_DIR)/reset_crossings
RELEASE_1_2_COMMIT  = 5a5ecdd
RELEASE_1_2_DIR     = $(RESET_CROSSINGS_DIR)/release_1_2

# The package first, the other sources in name order, as in SYNTH_RTL. The
# files are listed by the shell, since they exist only once the recipe runs.
RELEASE_1_2_RTL     = $(RELEASE_1_2_DIR)/rtl/spc_pkg.sv \
                      $$(LC_ALL=C ls $(RELEASE_1_2_DIR)/rtl/*.sv | grep -v '/spc_pkg\.sv$$')

# $(call reset_crossings,NETLIST,REPORT): REPORT.txt and REPORT.log
reset_crossings = NETLIST=$(1) LIBERTY='$(SYNTH_LIBS)' CHECK_SDC=$(SDC) CROSSINGS_OUT=$(2).txt \
  $(PNR_RUN) scripts/reset_crossings.tcl > $(2).log 2>&1

reset-crossings: $(SYNTH_DIR)/spc.v scripts/reset_crossings.tcl
	mkdir -p $(RESET_CROSSINGS_DIR)
	rm -f $(RESET_CROSSINGS_DIR)/report.txt
	$(call reset_crossings,$<,$(RESET_CROSSINGS_DIR)/report) || { \
	  if [ -f $(RESET_CROSSINGS_DIR)/report.txt ]; then sed -n '/^Synchronizer stages/,/^$$/p;/^By register/,$$p' \
	    $(RESET_CROSSINGS_DIR)/report.txt; echo "full list in $(RESET_CROSSINGS_DIR)/report.txt"; \
	  else tail -5 $(RESET_CROSSINGS_DIR)/report.log; fi; exit 1; }
	tail -n 1 $(RESET_CROSSINGS_DIR)/report.txt | grep '^reset crossings PASS: 0 flops'

# The RTL of release 1.2, which has such crossings, synthesized by the rule
# of make synth into a folder of its own
$(RELEASE_1_2_DIR)/synth/spc.v: $(call content,tools/synth.tcl $(SYNTH_SDC))
	rm -rf $(RELEASE_1_2_DIR)
	mkdir -p $(RELEASE_1_2_DIR)
	git archive $(RELEASE_1_2_COMMIT) rtl | tar -x -C $(RELEASE_1_2_DIR)
	$(call synthesize,$(RELEASE_1_2_DIR)/synth,$(RELEASE_1_2_RTL))

# The check must fail on release 1.2 and stop without a verdict on a
# missing netlist or library, unmapped cells, a flop that no clock reaches
# and a netlist without registers; a small clean netlist must pass.
reset-crossings-bad: $(RELEASE_1_2_DIR)/synth/spc.v scripts/reset_crossings.tcl tests/reset_crossings_bad.sh
	PNR_RUN='$(PNR_RUN)' NETLIST=$< LIBERTY='$(SYNTH_LIBS)' SDC=$(SDC) WORK=$(RESET_CROSSINGS_DIR)/bad \
	  bash tests/reset_crossings_bad.sh

# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------
# Sign-off's workload power of one layout by class, unit and clock gate, the
# cycles in which each SRAM port is selected, and the gate-activity check: no
# SRAM clock pin may have more edges than its port's selected cycles, one
# edge per write burst on port 0 and four for the reset.
POWER_FOLDER = $(SIGNOFF_OUT)/$(SIGNOFF_NAME_$(OUTLINE))

power-analysis: scripts/power_analysis.py
	mkdir -p $(RUN_DIR)/reports
	$(PYTHON) scripts/power_analysis.py $(POWER_FOLDER) $(RUN_DIR)/final.def --require-sram-gating \
	  --output $(RUN_DIR)/reports/power_analysis.txt > $(RUN_DIR)/reports/power_analysis.log 2>&1 \
	  || { tail -20 $(RUN_DIR)/reports/power_analysis.log; exit 1; }
	sed -n '/^1\. Power by class/,/^total/p' $(RUN_DIR)/reports/power_analysis.txt

# The analysis must fail on an SRAM port clock that runs every cycle, on a
# power table line cut short, on a missing select pin and on a wrong total.
power-analysis-bad: scripts/power_analysis.py tests/power_analysis_bad.sh
	FOLDER=$(POWER_FOLDER) DEF=$(RUN_DIR)/final.def WORK=$(RUN_DIR)/power_analysis PYTHON=$(PYTHON) \
	  bash tests/power_analysis_bad.sh

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# The small pictures in the README, from the final DEF of each outline:
# `make picture` (base) and `make picture PICTURE_LAYOUT=short`
PICTURE_LAYOUT ?= base
PICTURE_DIR     = $(DESIGN_DIR)/$(PICTURE_LAYOUT)

picture: $(PICTURE_DIR)/final.def scripts/layout_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_IN=$< VIEWS_DIR=$(VIEWS_DIR) RESOLUTION=3.0 \
	  PNG_OUT=doc/images/spc_$(PICTURE_LAYOUT).png openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(PICTURE_DIR)/logs/picture.log 2>&1 || { tail -5 $(PICTURE_DIR)/logs/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Rebuilds by content
# ----------------------------------------------------------------------------
# A scratch copy is built through the base outline with the tools replaced by
# a stub, then dated and edited, and the stages that rerun are compared.
rebuild-check:
	bash tests/rebuild_by_content.sh content

# By file dates the check must fail on the new dates, the back-dated edit and
# the comment edit.
rebuild-check-bad:
	mkdir -p $(BUILD)/rebuild_check
	! bash tests/rebuild_by_content.sh date > $(BUILD)/rebuild_check/date.log 2>&1
	cat $(BUILD)/rebuild_check/date.log
	grep -q '^FAIL (b) ' $(BUILD)/rebuild_check/date.log
	grep -q '^FAIL (d) ' $(BUILD)/rebuild_check/date.log
	grep -q '^FAIL (e) ' $(BUILD)/rebuild_check/date.log
	echo "the rebuild check fails as it should when stages follow file dates"
