# ==============================================================================
# tile_model.sdc
# Tile clock for writing its timing model
# ==============================================================================

# No driving cell on any port, because write_timing_model would fold the
# clock driver into every arc and the top would read hold from it too early.
create_clock -name clk -period 889 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
