# ==============================================================================
# hpg_tile_func.sdc
# Tile constraints in functional mode
# ==============================================================================

set root [expr {[info exists ::env(HPG_ROOT)] ? $::env(HPG_ROOT) : [pwd]}]

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source $root/constraints/hpg_tile_common.tcl

