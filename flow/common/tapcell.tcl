# Rows around macros

# Cut the rows around every macro with its halo
# The kit's library has no well-tap or end-cap cell (its cells tie their own wells), so no tap
# is placed. The halo keeps cells and their pin wires off the macros' edges.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)
