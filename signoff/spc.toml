# ============================================================================
# spc.toml  Sign-off configuration, base layers of the base outline
# ============================================================================
# The base layers hold the spare cells and the function of release 1.0, so
# they are judged against the RTL and bench of that release.

include = ["signoff/spc.limits.toml", "signoff/spc_block.toml", "signoff/spc_outline_base.toml"]
name    = "spc"
design  = "design_base.json"

[files]
synth = "build/spc/synth_base/spc.v"
def   = "build/spc/base/final.def"
gds   = "build/spc/base/final.gds"
