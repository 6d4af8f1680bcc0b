# ============================================================================
# spc.toml  Sign-off configuration, base outline
# ============================================================================

include = ["signoff/spc.limits.toml", "signoff/spc_block.toml", "signoff/spc_outline_base.toml"]
name    = "spc"
design  = "design.json"

[files]
synth = "build/spc/synth/spc.v"
def   = "build/spc/base/final.def"
gds   = "build/spc/base/final.gds"
