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
except = ["_19485_", "net13141", "net3542", "spare_p0_buf_8_0_out", "spare_p0_buf_8_1_out", "spare_p1_buf_8_0_out", "spare_p1_low", "spare_p2_buf_8_0_out", "spare_p4_low", "spare_x2y3_buf_8_0_out", "u_regs.access_address[4]", "u_regs.state[1]", "u_regs.state[2]"]
reason = "revision 1.1 changes the control port's responses in metal only, on spare cells of the base layers. On the nets excepted, the router landed a contact 15 to 150 nm from its base-layer place, in one case as the rotated form of the same via, inside the same li1 pin; _19485_ lost its only contact, that of its driver, when a copy of the driver took over its one load, and is no longer routed. The comparison counts a contact's li1 pad as an li1 change, and an XOR of the li1, licon1, poly and diffusion layers of the two GDS files (make eco-mask-check) finds no difference"
