# ==============================================================================
# hpg_tile_shift.sdc
# Tile constraints in scan shift mode
# ==============================================================================

set root [expr {[info exists ::env(HPG_ROOT)] ? $::env(HPG_ROOT) : [pwd]}]

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

source $root/constraints/hpg_tile_common.tcl

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The enable settles within half a shift cycle.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0    [get_ports scan_en]
