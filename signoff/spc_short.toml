# ============================================================================
# spc_short.toml  Sign-off configuration, shorter outline
# ============================================================================

include = ["signoff/spc.limits.toml", "signoff/spc_block.toml", "signoff/spc_outline_short.toml"]
name    = "spc_short"
design  = "design.json"

[files]
synth = "build/spc/synth/spc.v"
def   = "build/spc/short/final.def"
gds   = "build/spc/short/final.gds"

# ----------------------------------------------------------------------------
# Frozen netlist
# ----------------------------------------------------------------------------
# The ports are held to the netlist of the base outline. Its logic is held by
# the equivalence check, which proves the final netlist equal to the same
# synthesized netlist in functional mode. A logic comparison here would count
# every flip-flop that the scan swap turns into its scan twin, and every scan
# connection, which is stitched by location in each outline.
[frozen]
start  = "build/spc/synth/spc.v"
keep   = ["ports"]
reason = "the shorter outline is a second implementation of the netlist of the base outline"
