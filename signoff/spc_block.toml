# ============================================================================
# spc_block.toml  Modes, macros, scan and structure of every layout
# ============================================================================

related_clocks = [["clk", "s_axi_aclk"]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/spc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]
lef   = "build/spc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains in the layout"

# ----------------------------------------------------------------------------
# SRAM views and pin limits
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM's Liberty limits its address and mask pins to 0.04 ns, the top of its characterized range, which no kit cell meets at the slow corner; its setup and hold tables are flat there, and the constraints hold these pins to the 0.5 ns that the model gives its other inputs of the same load"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage_first", "u_core_reset.stage_second", "u_core_reset_clocked.stage_first", "u_axi_sees_core_reset.stage_first"]
modes  = ["func"]
reason = "the core reset asserts asynchronously and is released through two-flop synchronizers, one in each domain; their clocked copies sample the first stage at the next clock edge"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
to     = ["u_axi_reset.stage_first", "u_axi_reset.stage_second", "u_core_sees_axi_reset.stage_first"]
modes  = ["func"]
reason = "the AXI reset asserts asynchronously and is released through two-flop synchronizers, one in each domain; their clocked copies sample the first stage at the next clock edge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the control port answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register access is a 32-bit word, so the byte offset of each address is not used"
