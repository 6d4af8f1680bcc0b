# ============================================================================
# revision.mk  Base layers of release 1.0 and the metal-only ECO
# ============================================================================

# Release 1.0, whose RTL the base layers are built from, and the checksums of
# the base layers that were signed off
BASE_RELEASE     := bce15b4
BASE_RELEASE_DIR := $(BUILD)/release_1_0
BASE_LAYER_SUMS  := eco/base_layers.sha256
PATCH_SOURCE     := eco/spc_patch_1_1.sv
PATCH_DIR         = $(DESIGN_DIR)/patch
PATCH_PARTS      := address middle read channel north
PATCH_NETLISTS    = $(foreach part,$(PATCH_PARTS),$(PATCH_DIR)/spc_patch_1_1_$(part).v)
ECO_OUTLINES     := base short

.PHONY: base-release base-layers-check base-layers-check-bad patch eco-layouts eco-mask-check eco-mask-check-bad

# ----------------------------------------------------------------------------
# RTL and bench of release 1.0
# ----------------------------------------------------------------------------
# Taken from the repository's history. The folder is replaced only when its
# manifest changes, and the manifest's content decides what is built again.
$(BASE_RELEASE_DIR)/manifest.sha256: FORCE
	@git cat-file -e '$(BASE_RELEASE)^{commit}' 2>/dev/null || { \
	  echo "release 1.0 ($(BASE_RELEASE)) is not in this checkout's history, so its base layers cannot be rebuilt:" \
	       "clone the whole repository, not a shallow or exported copy" >&2; exit 1; }
	@rm -rf $(BASE_RELEASE_DIR).new && mkdir -p $(BASE_RELEASE_DIR).new
	@git archive $(BASE_RELEASE) rtl tb tests/cases | tar -x -C $(BASE_RELEASE_DIR).new
	@cd $(BASE_RELEASE_DIR).new && find rtl tb tests -type f | LC_ALL=C sort | xargs sha256sum > manifest.sha256
	@if cmp -s $(BASE_RELEASE_DIR).new/manifest.sha256 $@; then rm -rf $(BASE_RELEASE_DIR).new; \
	 else rm -rf $(BASE_RELEASE_DIR) && mv $(BASE_RELEASE_DIR).new $(BASE_RELEASE_DIR); \
	   echo "release 1.0 RTL and bench taken from $(BASE_RELEASE) into $(BASE_RELEASE_DIR)"; fi

base-release: $(BASE_RELEASE_DIR)/manifest.sha256

# The base layers' netlist, from that RTL with the package first
BASE_NETLIST = $(DESIGN_DIR)/synth_base/$(DESIGN).v
BASE_RTL     = $(BASE_RELEASE_DIR)/rtl/spc_pkg.sv \
               $$(ls $(BASE_RELEASE_DIR)/rtl/*.sv | grep -v '/spc_pkg.sv$$' | LC_ALL=C sort)

$(BASE_NETLIST): $(call content,tools/synth.tcl $(SYNTH_SDC) $(BASE_RELEASE_DIR)/manifest.sha256)
	$(call synthesize,$(@D),$(BASE_RTL))

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# The final DEF of each outline must carry the checksum recorded when its
# base layers were signed off.
base_layer_sum = awk '$$2 == "$(1)" { print $$1 }' $(BASE_LAYER_SUMS)

define base_layers_check
	expected=$$($(call base_layer_sum,$(1))); actual=$$(sha256sum < $(2) | cut -d' ' -f1); \
	if [ -z "$$expected" ]; then echo "no checksum for the $(1) outline in $(BASE_LAYER_SUMS)" >&2; exit 1; fi; \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "base layers of the $(1) outline differ from those signed off: $(2) is $$actual, not $$expected" >&2; exit 1; fi; \
	echo "base layers of the $(1) outline are those signed off ($$actual)"
endef

base-layers-check: $(foreach outline,$(ECO_OUTLINES),$(DESIGN_DIR)/$(outline)/final.def)
	@$(call base_layers_check,base,$(DESIGN_DIR)/base/final.def)
	@$(call base_layers_check,short,$(DESIGN_DIR)/short/final.def)

# The check must fail on a base DEF with one cell moved by one site
base-layers-check-bad: $(DESIGN_DIR)/base/final.def
	mkdir -p $(DESIGN_DIR)/base_layers_bad
	awk '$$2 == "spare_x4y2_tie" && $$6 == "(" { $$7 += 460 } { print }' $< > $(DESIGN_DIR)/base_layers_bad/final.def
	! cmp -s $< $(DESIGN_DIR)/base_layers_bad/final.def
	! ( $(call base_layers_check,base,$(DESIGN_DIR)/base_layers_bad/final.def) ) 2> $(DESIGN_DIR)/base_layers_bad/check.log
	grep -q "differ from those signed off" $(DESIGN_DIR)/base_layers_bad/check.log
	@echo "base-layer check failed on a cell moved by one site, as it must"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
$(PATCH_DIR)/spare_cells.lib: $(call content,flow/spare_plan.tcl scripts/spare_liberty.py)
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_liberty.py flow/spare_plan.tcl \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $@

# The patch is synthesized into the spare kinds alone, one part at a time,
# so that each part keeps to the registers it joins.
$(PATCH_DIR)/spc_patch_1_1_%.v: $(call content,$(PATCH_SOURCE) $(PATCH_DIR)/spare_cells.lib)
	$(call synthesize_cells,spc_patch_1_1_$*,$(PATCH_DIR)/spare_cells.lib,$@,$(PATCH_SOURCE))

patch: $(PATCH_NETLISTS)

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------
# Each outline's ECO layout has a folder of its own beside its base layers.
eco_env = RUN_DIR=$(DESIGN_DIR)/$(1)_eco VIEWS_DIR=$(VIEWS_DIR) OUTLINE=$(1) NETLIST=$(NETLIST) SDC=$(SDC)

define run_eco_stage
	mkdir -p $(@D)/logs $(@D)/reports
	$(call eco_env,$*) $(2) $(PNR_RUN) $(1) > $(@D)/logs/$(3).log 2>&1 \
	  || (tail -n 30 $(@D)/logs/$(3).log; rm -f $@; exit 1)
endef

$(DESIGN_DIR)/%_eco/eco_patched.odb: $(call content,$(DESIGN_DIR)/%/final.def $(PATCH_NETLISTS) $(BASE_LAYER_SUMS) \
    $(STAGE_INPUTS) flow/eco_patch.tcl flow/spare_plan.tcl)
	@$(call base_layers_check,$*,$(DESIGN_DIR)/$*/final.def)
	$(call run_eco_stage,flow/eco_patch.tcl,ECO_BASE_DB=$(DESIGN_DIR)/$*/6_final.odb PATCH_NETLIST='$(PATCH_NETLISTS)',eco_patch)

$(DESIGN_DIR)/%_eco/eco_patched.def: $(DESIGN_DIR)/%_eco/eco_patched.odb ;

$(DESIGN_DIR)/%_eco/eco_routed.def: $(call content,$(DESIGN_DIR)/%_eco/eco_patched.def $(SRAM_LEF) \
    flow/eco_route.tcl flow/route_close.tcl scripts/eco_splice.py)
	$(call run_eco_stage,flow/eco_route.tcl,ECO_DEF_IN=$(@D)/eco_patched.def ECO_NETS=$(@D)/eco_nets.txt \
	  ECO_ROUTED_DEF=$(@D)/eco_route_only.def GLOBAL_ROUTE_ARGS='$(PNR_GLOBAL_ROUTE_ARGS)' \
	  ECO_ROUTE_ARGS='$(PNR_ECO_ROUTE_ARGS)',eco_route)
	ECO_DEF_IN=$(@D)/eco_patched.def ECO_NETS=$(@D)/eco_nets.txt ECO_ROUTED_DEF=$(@D)/eco_route_only.def \
	  ECO_DEF_OUT=$@ $(PYTHON) scripts/eco_splice.py

$(DESIGN_DIR)/%_eco/6_final.odb: $(call content,$(DESIGN_DIR)/%_eco/eco_routed.def flow/eco_finish.tcl flow/final_checks.tcl)
	$(call run_eco_stage,flow/eco_finish.tcl,ECO_DEF_IN=$(@D)/eco_routed.def,6_final)

# The base layers are built by a make of their own first. In an empty build
# folder the chain from an ECO layout down to its base layers' floorplan is
# too long for make's rule search, which then takes the plain flow's rules
# for the ECO folder and stops at its floorplan.
eco-layouts:
	$(MAKE) $(foreach outline,$(ECO_OUTLINES),$(DESIGN_DIR)/$(outline)/final.gds)
	$(MAKE) $(foreach outline,$(ECO_OUTLINES),$(DESIGN_DIR)/$(outline)_eco/final.gds)

# ----------------------------------------------------------------------------
# Held masks
# ----------------------------------------------------------------------------
# The li1 and licon1 masks of each ECO layout against its base layers, by
# XOR of the GDS layers. The check must fail on the two base layers, which
# are different designs.
HELD_MASKS = li1=67/20 licon1=66/44 poly=66/20 diff=65/20

eco-mask-check: $(foreach outline,$(ECO_OUTLINES),$(DESIGN_DIR)/$(outline)_eco/final.gds)
	for outline in $(ECO_OUTLINES); do \
	  $(PYTHON_EXE) scripts/mask_xor.py $(DESIGN_DIR)/$$outline/final.gds $(DESIGN_DIR)/$${outline}_eco/final.gds \
	    $(HELD_MASKS) | tee $(DESIGN_DIR)/$${outline}_eco/reports/held_masks.txt || exit 1; \
	done

eco-mask-check-bad: $(DESIGN_DIR)/base/final.gds $(DESIGN_DIR)/short/final.gds
	! $(PYTHON_EXE) scripts/mask_xor.py $^ li1=67/20
	@echo "held-mask comparison fails on two different layouts, as it must"
