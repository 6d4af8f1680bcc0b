# ============================================================================
# spc_short_eco.toml  Sign-off configuration, revision 1.1 ECO of the shorter outline
# ============================================================================

include = ["signoff/spc.limits.toml", "signoff/spc_block.toml", "signoff/spc_outline_short.toml"]
name    = "spc_short_eco"
design  = "design.json"

[files]
synth = "build/spc/synth/spc.v"
def   = "build/spc/short_eco/final.def"
gds   = "build/spc/short_eco/final.gds"

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# Revision 1.1 is made in metal on the signed-off base layers: the same cells
# in the same places, fill included, the same pins and outline, and the held
# layers of the specification (li1 with the front-end layers and licon1 that
# the cells carry, and the supply layers via4 and met5) unchanged. The
# synthesized netlist of revision 1.1 is the reference of the equivalence
# check.
[frozen]
start  = "build/spc/short/final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["li1", "via4", "met5"]
reason = "revision 1.1 changes the control port's responses in metal only, on spare cells of the base layers"
