# ==============================================================================
# hpg_top_views.sdc
# Top clocks for writing the timing views
# ==============================================================================

# Times in ps.

# The views carry no driving cell, load or uncertainty, because the chip
# applies its own to the instance. A driving cell on clk or cfg_clk would be
# counted into every arc of the view. They do carry the functional derates,
# because a chip-level derate reaches the clock-to-output arcs of the
# instance but not its setup and hold checks.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 889   [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The views model functional mode, with scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# write_timing_model applies none of these. The hand-off script times every
# check and clock-to-output table again with them.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM models have one view for every corner, so they take twice the
# derate of the library cells.
foreach sram {fakeram7_2048x39 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Both resets are released through two-stage synchronizers, which absorb a
# release near the edge, so the views carry no removal check on them.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
