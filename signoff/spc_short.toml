# ============================================================================
# spc_short.toml  Sign-off configuration, shorter outline
# ============================================================================

include = "signoff/spc.limits.toml"
name    = "spc_short"
design  = "design.json"

related_clocks = [["clk", "s_axi_aclk"]]

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/spc/synth/spc.v"
def   = "build/spc/short/final.def"
gds   = "build/spc/short/final.gds"

# ----------------------------------------------------------------------------
# Frozen netlist
# ----------------------------------------------------------------------------
[frozen]
start  = "build/spc/synth/spc.v"
keep   = ["ports", "logic"]
reason = "the shorter outline is a second implementation of the frozen netlist of the base outline"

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

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains in the layout"
