# ==============================================================================
# hpg_tile_flow.sdc
# Tile constraints for placement and repair
# ==============================================================================

# Both modes in one file at the functional period, with scan_en left free so
# that the shift paths get hold repair.

set root [expr {[info exists ::env(HPG_ROOT)] ? $::env(HPG_ROOT) : [pwd]}]

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

set period 889
create_clock -name clk -period $period [get_ports clk]

source $root/constraints/hpg_tile_common.tcl

# ------------------------------------------------------------------------------
# Cascade outputs
# ------------------------------------------------------------------------------

# The clock is ideal until the tree is built, so the planned tile insertion is
# added to the budget that counts from the clock pin. Once the tree is built
# the budget of the common file stands.
set planned_insertion 170
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_output_delay -clock clk -max [expr {578 + $planned_insertion}] [get_ports {casc_out_*}]
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0                       [get_ports scan_en]
