# ============================================================================
# synth.mk  Synthesis and equivalence rules
# ============================================================================

SYNTH_DIR   = build/spc/synth
UNITS_DIR   = build/spc/synth_units
EQUIV_DIR   = build/spc/equiv

# The package comes first, the other sources in name order.
SYNTH_RTL   = rtl/spc_pkg.sv $(filter-out rtl/spc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC   = constraints/spc_func.sdc constraints/spc_common.sdc
SYNTH_KIT   = $(PDK_ROOT)/sky130A/libs.ref
SYNTH_LIBS  = $(SYNTH_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
              $(SYNTH_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: synth synth-units equiv

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The run record fails the run on a constraint command that errors. A name
# that matches nothing is only a warning (SDC-002), so the log is searched
# for it as well.
synth: $(SYNTH_DIR)/spc.v

# $(call synthesize,FOLDER,RTL FILES): the netlist FOLDER/spc.v
define synthesize
	rm -rf $(1)
	mkdir -p $(1)
	$(SYNTH) --run-record $(1)/run.json tools/synth.tcl -out $(1) -threads $(THREADS) \
	    $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; rm -f $(1)/spc.v; exit 1; }
	! grep 'SDC-002' $(1)/synth.log || { rm -f $(1)/spc.v; exit 1; }
	grep 'FLOW-040' $(1)/synth.log
endef

$(SYNTH_DIR)/spc.v: $(call content,tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC))
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_RTL))

# Cells by unit, from a run that keeps each module as a group of cells
synth-units: $(SYNTH_RTL) $(SYNTH_SDC)
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)
	$(SYNTH) --run-record $(UNITS_DIR)/run.json tools/synth.tcl -units -out $(UNITS_DIR) -threads $(THREADS) \
	    $(SYNTH_RTL) > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	awk '/^=== /{ name = $$2 } / cells$$/{ printf "%-24s %8d\n", name, $$1 }' $(UNITS_DIR)/cells.txt \
	    | tee $(UNITS_DIR)/units.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through a link, so it runs in the real folder.
equiv: $(SYNTH_DIR)/spc.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top spc $(addprefix --lib ,$(SYNTH_LIBS)) --ignore-assertions --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/equiv_job.tcl $(EQUIV_DIR) $(SYNTH_DIR)/spc.v $(SYNTH_DIR)/hints $(THREADS)
	cd "$$(readlink -f $(EQUIV_DIR))" && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    tail -5 equiv.log; echo "equivalence exit $$status"; exit $$status; }
