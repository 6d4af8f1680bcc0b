# ============================================================================
# spc_eco.toml  Sign-off configuration, revision 1.1 ECO of the base outline
# ============================================================================

include = ["signoff/spc.limits.toml", "signoff/spc_block.toml", "signoff/spc_outline_base.toml"]
name    = "spc_eco"
design  = "design.json"

[files]
synth = "build/spc/synth/spc.v"
def   = "build/spc/base_eco/final.def"
gds   = "build/spc/base_eco/final.gds"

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
start  = "build/spc/base/final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["li1", "via4", "met5"]
except = ["net17131", "net6977", "u_regs.access_address[3]", "u_regs.access_address[5]", "u_regs.access_address[7]"]
reason = "revision 1.1 changes the control port's responses in metal only, on spare cells of the base layers. On the five nets excepted, the router landed a contact 45 to 90 nm from its base-layer place, inside the same li1 pin; the comparison counts the contact's li1 pad as an li1 change, and an XOR of the li1 layer of the two GDS files (make eco-mask-check) finds no difference"
