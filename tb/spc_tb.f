// ============================================================================
// spc_tb.f  Top-level testbench file list, from the repository root
// ============================================================================

// Kit cells that the RTL instantiates
+define+FUNCTIONAL
+define+UNIT_DELAY=
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

// Design
rtl/spc_pkg.sv
rtl/spc_clock_gate.sv
rtl/spc_clock_mux.sv
rtl/spc_reset_sync.sv
rtl/spc_sram.sv
rtl/spc_reorder.sv
rtl/spc_phase.sv
rtl/spc_rotator.sv
rtl/spc_merge.sv
rtl/spc_regs.sv
rtl/spc.sv

// Macro model and testbench
tb/sram_model.v
tb/spc_tb_axi.sv
tb/spc_tb_monitor.sv
tb/spc_tb.sv
