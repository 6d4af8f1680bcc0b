# ============================================================================
# outline.tcl  Core, die and strip sizes of the two outlines
# ============================================================================
# Sizes are in um. Widths are whole sites (0.46 um) and heights whole rows
# (2.72 um).
#
# The base core is sized for 407,500 um2 of standard cells at 42% of the
# area that macros and halos leave free (975,000 um2). The cell area counts
# the 271,909 um2 of the synthesis at 20 rotator iterations (25,277 cells),
# 36,631 um2 more for the scan flops and 65,663 um2 of placement repair,
# both measured on that netlist, 5% of that total for the clock tree and the
# repairs that follow, and taps at 1.5% of the free area. The width is set by
# the three macro columns, so the height takes the growth. The shorter
# outline gives up a north strip of one eighth of the free area, 21 rows.

# The die is the core plus a margin for the pins. The margin below the core
# is a whole number of rows, since the core starts on the die's row grid, and
# puts the south macro row on the routing grid with the least strip under it.
set outline(core_width)       2184.54
set outline(core_height)      1389.92
set outline(short_strip)        57.12
set outline(margin_x)           10.12
set outline(margin_y)            8.16

# Strips and channels. The west strip and the west channel are measured from
# the core edge or macro edge, halos included. The strips along the south and
# north edges are the least room between a macro and the core edge: row
# cutting dropped a strip of four rows there and kept one of five, so each
# strip holds its 2 um halo and five rows. The channel between the centre
# and east columns takes what is left.
set outline(west_strip)         40.02
set outline(west_channel)       60.26
set outline(south_strip)        15.60
set outline(north_strip)        15.60

# Length of the west channel's north end that is open to placement, for the
# control port's registers under the north pins
set outline(port_registers)    120.00

# Least gaps of the west column, below RB0, between RB0 and RT, between RT
# and RB1, and above RB1. A gap that faces read data holds one row of read
# buffers beyond the 2 um halo. The north gap has no rows and holds only the
# write port of RB1 and, at its east end, wires of the north pins, with the
# margin above the core for more routing room. The two channels carry the
# wires between the west strip and the corridor and share the rest evenly.
set outline(west_south_gap)     10.80
set outline(lower_channel)      31.96
set outline(upper_channel)      31.96
set outline(west_north_gap)      8.40

# Utilization target on the free area, and the growth still to come after
# placement, in points
set outline(target_util,base)   42.0
set outline(target_util,short)  48.0
set outline(growth_allowance)    5.0
