# ============================================================================
# sim.mk  Four-state reset check in the simulator
# ============================================================================

XCHECK_DIR  = build/spc/xcheck
XCHECK_RUN  = $(SIM) sim -f tb/spc_tb.f tb/spc_xcheck_tb.sv --top spc_xcheck_tb +period_ns=12

.PHONY: xcheck xcheck-bad

# No control output may be unknown once the resets have acted.
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_RUN) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -v '^poppy: warning' $(XCHECK_DIR)/xcheck.log | tail -n 1 | grep -qx 'BENCH PASS'
	grep -E '^xcheck ended' $(XCHECK_DIR)/xcheck.log

# The same run without the start-up core reset must fail.
xcheck-bad:
	mkdir -p $(XCHECK_DIR)
	! $(XCHECK_RUN) +no_core_reset > $(XCHECK_DIR)/xcheck_bad.log 2>&1
	grep -q 'unknown control outputs after reset' $(XCHECK_DIR)/xcheck_bad.log
	echo "xcheck fails as it should without the start-up core reset"

# ============================================================================
# Scan shift through every chain of a placed or routed database
# ============================================================================

SCAN_DB      ?= $(RUN_DIR)/3_place.odb
SCAN_CHAINS  ?= $(dir $(SCAN_DB))reports/scan_chains.txt
SCAN_DIR      = $(DESIGN_DIR)/scan_sim/$(OUTLINE)_$(basename $(notdir $(SCAN_DB)))
SCAN_BROKEN  ?= 3
SCAN_KIT      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The kit models give flops and latches a delay only through UNIT_DELAY.
# It is set to 1 ns, so that a flop behind a deeper clock tree cannot take
# the new value of its neighbour in the same time step. Every other cell
# stays at zero delay.
SCAN_SIM_RUN  = timeout 600 $(SIM) sim --threads 4 --seed 1 -nospecify --timescale 1ns/1ps \
                +define+FUNCTIONAL +define+UNIT_DELAY=\#1 \
                -v $(SCAN_KIT)/primitives.v -v $(SCAN_KIT)/sky130_fd_sc_hd.v tb/sram_model.v \
                --top spc_scan_tb

# Netlist and chain lengths into folder 1, with edit script 2 applied first
define scan_netlist
	rm -rf $(1)
	mkdir -p $(1)
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$(1)/spc.v \
	  SCAN_LENGTHS=$(1)/chain_lengths.hex SCAN_EDIT=$(2) SCAN_BROKEN=$(SCAN_BROKEN) \
	  $(PNR_RUN) scripts/scan_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || { grep -v STA-3592 $(1)/netlist.log | tail -20; exit 1; }
endef

.PHONY: scan-sim scan-sim-bad

# The database is named by variables of flow.mk, which is read after this
# file, so prerequisites are expanded a second time.
.SECONDEXPANSION:

# Every chain must give back its pattern, delayed by its length.
scan-sim: $$(SCAN_DB)
	$(call scan_netlist,$(SCAN_DIR),)
	$(SCAN_SIM_RUN) $(SCAN_DIR)/spc.v tb/spc_scan_tb.sv +chains=$(SCAN_DIR)/chain_lengths.hex \
	  > $(SCAN_DIR)/scan_sim.log 2>&1 \
	  || { grep -E '^(FAIL|chain|BENCH|ERROR|FATAL)' $(SCAN_DIR)/scan_sim.log | head -60; tail -5 $(SCAN_DIR)/scan_sim.log; exit 1; }
	grep -E '^chain ' $(SCAN_DIR)/scan_sim.log
	test "$$(grep -cE '^chain [0-7] .* errors +0$$' $(SCAN_DIR)/scan_sim.log)" -eq 8
	grep -v '^poppy: warning' $(SCAN_DIR)/scan_sim.log | tail -n 1 | grep -qx 'BENCH PASS'

# The same run with chain SCAN_BROKEN cut short must fail on that chain
# alone.
scan-sim-bad: $$(SCAN_DB)
	$(call scan_netlist,$(SCAN_DIR)_broken,tests/break_scan_chain.tcl)
	grep '^scan edit: chain $(SCAN_BROKEN) broken' $(SCAN_DIR)_broken/netlist.log
	! $(SCAN_SIM_RUN) $(SCAN_DIR)_broken/spc.v tb/spc_scan_tb.sv \
	  +chains=$(SCAN_DIR)_broken/chain_lengths.hex > $(SCAN_DIR)_broken/scan_sim.log 2>&1
	grep -E '^chain ' $(SCAN_DIR)_broken/scan_sim.log
	grep -qE '^chain $(SCAN_BROKEN) .* errors +[1-9][0-9]*$$' $(SCAN_DIR)_broken/scan_sim.log
	test "$$(grep -cE '^chain [0-7] .* errors +0$$' $(SCAN_DIR)_broken/scan_sim.log)" -eq 7
	grep -qx 'BENCH FAIL' $(SCAN_DIR)_broken/scan_sim.log
	echo "scan shift fails as it should on chain $(SCAN_BROKEN) alone"
