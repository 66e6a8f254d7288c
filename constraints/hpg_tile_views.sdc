# ==============================================================================
# hpg_tile_views.sdc
# Tile clock for writing the timing views
# ==============================================================================

# The views carry no driving cell, load, derate or uncertainty, because the
# top applies its own to the instance. A driving cell on clk would be counted
# into every arc of the view.

create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks clk]
