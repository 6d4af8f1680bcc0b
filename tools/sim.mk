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
