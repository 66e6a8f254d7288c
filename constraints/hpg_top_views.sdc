# ==============================================================================
# hpg_top_views.sdc
# Top clocks for writing the timing views
# ==============================================================================

# Times in ps.

# The views carry no driving cell, load, derate or uncertainty, because the
# chip applies its own to the instance. A driving cell on clk or cfg_clk
# would be counted into every arc of the view.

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
# Asynchronous resets
# ------------------------------------------------------------------------------

# Both resets are released through two-stage synchronizers, which absorb a
# release near the edge, so the views carry no removal check on them.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
