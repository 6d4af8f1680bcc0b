# ============================================================================
# outline.tcl  Core, die and strip sizes of the two outlines
# ============================================================================
# Sizes are in um. Widths are whole sites (0.46 um) and heights whole rows
# (2.72 um).
#
# The base core is sized for 42% of the area that macros and halos leave
# free, with the 392,212 um2 of standard cells and taps of run 019's final
# base layout (933,838 um2 free). Its height is set by the shorter outline:
# the west column of that outline needs 85.90 um of gaps, and the north strip
# is the whole number of rows nearest one eighth of the free area (20 rows),
# so the base core is 511 rows high. The width is then taken from the west
# strip and the west channel, the passages with room on the routed layouts.
# The specification derives each size.

# The die is the core plus a margin for the pins. The margin below the core
# is a whole number of rows, since the core starts on the die's row grid, and
# puts the south macro row on the routing grid with the least strip under it.
set outline(core_width)       2165.22
set outline(core_height)      1389.92
set outline(short_strip)        54.40
set outline(margin_x)            4.60
set outline(margin_y)            8.16

# Strips and channels. The west strip and the west channel are measured from
# the core edge or macro edge, halos included. The strips along the south and
# north edges are the least room between a macro and the core edge: row
# cutting dropped a strip of four rows there and kept one of five, so each
# strip holds its 2 um halo and five rows. The channel between the centre
# and east columns takes what is left.
set outline(west_strip)         26.22
set outline(west_channel)       54.74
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
# placement, in points (0.6 to 2.4 in runs 019 and 020)
set outline(target_util,base)   42.0
set outline(target_util,short)  48.0
set outline(growth_allowance)    3.0
