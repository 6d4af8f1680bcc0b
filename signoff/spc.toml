# ============================================================================
# spc.toml  Sign-off configuration, base outline
# ============================================================================

include = "signoff/spc.limits.toml"
name    = "spc"
design  = "design.json"

related_clocks = [["clk", "s_axi_aclk"]]

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/spc/synth/spc.v"
def   = "build/spc/base/final.def"
gds   = "build/spc/base/final.gds"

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
