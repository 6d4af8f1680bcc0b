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

# ============================================================================
# Port traces of every bench run against release 1.2
# ============================================================================

PORT_TRACE_DIR     = build/spc/port_trace
PORT_TRACE_RELEASE = 5a5ecdd
PORT_TRACE_SCRIPT  = $(PYTHON) scripts/port_trace.py
PORT_TRACE_SIM     = timeout 300 $(SIM) sim --threads 1 --seed 1 \
                     +define+FUNCTIONAL +define+UNIT_DELAY= \
                     -v $(SCAN_KIT)/primitives.v -v $(SCAN_KIT)/sky130_fd_sc_hd.v \
                     --top spc_port_trace

# Sign-off's bench runs on the rtl/ and design.json of folder 2, traced
# into folder 1. A run that fails leaves its exit status and log for the
# comparison to report.
define port_trace_runs
	mkdir -p $(1)
	$(PORT_TRACE_SCRIPT) filelist $(2)/design.json $(2) tests/port_trace/spc_port_trace.sv $(1)/files.f
	$(PORT_TRACE_SCRIPT) runs design.json > $(1)/runs.txt
	while read -r name plusargs; do \
	  rm -rf $(1)/$$name; \
	  mkdir -p $(1)/$$name; \
	  $(PORT_TRACE_SIM) -f $(1)/files.f $$plusargs +trace=$(1)/$$name/trace.txt \
	    < /dev/null > $(1)/$$name/sim.log 2>&1; \
	  echo $$? > $(1)/$$name/status; \
	done < $(1)/runs.txt
endef

.PHONY: port-traces port-traces-bad port-trace-release port-trace-working port-trace-late

port-trace-release:
	git cat-file -e '$(PORT_TRACE_RELEASE)^{commit}' 2>/dev/null \
	  || { echo "port traces: commit $(PORT_TRACE_RELEASE) of release 1.2 is not in this clone" >&2; exit 1; }
	rm -rf $(PORT_TRACE_DIR)/release_1_2
	mkdir -p $(PORT_TRACE_DIR)/release_1_2/source
	git archive $(PORT_TRACE_RELEASE) rtl design.json | tar -x -C $(PORT_TRACE_DIR)/release_1_2/source
	$(call port_trace_runs,$(PORT_TRACE_DIR)/release_1_2,$(PORT_TRACE_DIR)/release_1_2/source)

port-trace-working:
	rm -rf $(PORT_TRACE_DIR)/working
	$(call port_trace_runs,$(PORT_TRACE_DIR)/working,.)

# The working RTL's port traces must match release 1.2's edge for edge.
# Release 1.2 fails the control-port reset trials of the table_reset run,
# which its RTL gets wrong, so that run must fail there and pass here.
PORT_TRACE_MENDED = test=table_reset
port-traces: port-trace-release port-trace-working
	$(PORT_TRACE_SCRIPT) compare design.json $(PORT_TRACE_DIR)/release_1_2 $(PORT_TRACE_DIR)/working $(PORT_TRACE_MENDED) \
	  | tee $(PORT_TRACE_DIR)/working.txt

port-trace-late:
	rm -rf $(PORT_TRACE_DIR)/late_write_response
	mkdir -p $(PORT_TRACE_DIR)/late_write_response/source
	cp -r rtl design.json $(PORT_TRACE_DIR)/late_write_response/source
	$(PYTHON) tests/port_trace/late_write_response.py rtl/spc_regs.sv \
	  $(PORT_TRACE_DIR)/late_write_response/source/rtl/spc_regs.sv
	$(call port_trace_runs,$(PORT_TRACE_DIR)/late_write_response,$(PORT_TRACE_DIR)/late_write_response/source)

# The same comparison with a register write's response one aclk cycle late
# must fail on s_axi_bvalid alone, while the bench itself passes every run.
PORT_TRACE_LATE = DIFFERS first at cycle [0-9]+, aclk edge: s_axi_bvalid 1 in release_1_2, 0 in late_write_response

port-traces-bad: port-trace-release port-trace-late
	! $(PORT_TRACE_SCRIPT) compare design.json $(PORT_TRACE_DIR)/release_1_2 $(PORT_TRACE_DIR)/late_write_response \
	  $(PORT_TRACE_MENDED) \
	  | tee $(PORT_TRACE_DIR)/late_write_response.txt
	grep -qE '^port traces FAIL: .* [1-9][0-9]* differ, 0 broken$$' $(PORT_TRACE_DIR)/late_write_response.txt
	grep -qE '^run [^ ]+: $(PORT_TRACE_LATE)$$' $(PORT_TRACE_DIR)/late_write_response.txt
	! grep -E '^run [^ ]+: (DIFFERS|BROKEN)' $(PORT_TRACE_DIR)/late_write_response.txt \
	  | grep -vE '^run [^ ]+: $(PORT_TRACE_LATE)$$'
	echo "port traces fail as they should on a write response one aclk cycle late"

# ============================================================================
# SRAM wrapper port clock gates, design review case G1
# ============================================================================

SRAM_GATE_DIR = build/spc/sram_gate
SRAM_GATE_SIM = timeout 300 $(SIM) sim --threads 1 --seed 1 --timescale 1ns/1ps \
                +define+FUNCTIONAL +define+UNIT_DELAY= \
                -v $(SCAN_KIT)/primitives.v -v $(SCAN_KIT)/sky130_fd_sc_hd.v \
                rtl/spc_clock_gate.sv tb/sram_model.v tests/sram_gate/spc_sram_gate_tb.sv \
                --top spc_sram_gate_tb

.PHONY: sram-gate-case sram-gate-case-bad

# Every read after each idle gap must give the word written, with no
# unknown bit.
sram-gate-case:
	mkdir -p $(SRAM_GATE_DIR)
	$(SRAM_GATE_SIM) rtl/spc_sram.sv > $(SRAM_GATE_DIR)/sram_gate.log 2>&1 \
	  || { grep -E '^(FAIL|ERROR|sram gate)' $(SRAM_GATE_DIR)/sram_gate.log; tail -5 $(SRAM_GATE_DIR)/sram_gate.log; exit 1; }
	grep -v '^poppy: warning' $(SRAM_GATE_DIR)/sram_gate.log | tail -n 1 | grep '^sram gate case PASS'

# Port 0 clocked by write_enable alone keeps the last write registered in
# the macro, so a later read of that word must come back unknown.
sram-gate-case-bad:
	mkdir -p $(SRAM_GATE_DIR)/bad
	sed -E 's/^(\s*assign\s+write_clock_enable\s*=\s*)write_enable\s*\|\s*write_last\s*;/\1write_enable;/' \
	  rtl/spc_sram.sv > $(SRAM_GATE_DIR)/bad/spc_sram.sv
	! cmp -s rtl/spc_sram.sv $(SRAM_GATE_DIR)/bad/spc_sram.sv
	grep -qE '^\s*assign\s+write_clock_enable\s*=\s*write_enable;' $(SRAM_GATE_DIR)/bad/spc_sram.sv
	! $(SRAM_GATE_SIM) $(SRAM_GATE_DIR)/bad/spc_sram.sv > $(SRAM_GATE_DIR)/bad/sram_gate.log 2>&1
	grep -m 5 -E '^FAIL read of unknown data' $(SRAM_GATE_DIR)/bad/sram_gate.log
	grep -q '^sram gate case FAIL' $(SRAM_GATE_DIR)/bad/sram_gate.log
	echo "the SRAM gate case fails as it should with port 0 gated by write_enable alone"
