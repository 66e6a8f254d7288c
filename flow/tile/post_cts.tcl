# ==============================================================================
# post_cts.tcl
# Tile timing repair against the built tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Cascade output branch
# ------------------------------------------------------------------------------

source $::env(HPG_ROOT)/flow/tile/cascade_clock.tcl
detailed_placement

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# SDC_FILE is no longer set at this stage, so the flow SDC comes under its
# own name. With the tree built, at_mean_arrival gives every port budget a
# reference pin at the mean register arrival of each corner.
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)

estimate_parasitics -placement
report_clock_latency -clock clk -scene slow
report_clock_latency -clock clk -scene fast
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The platform bars every xp cell, the hold buffers (HB) among them. Without
# them hold repair of the -50 ps cascade inputs runs out of buffers.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
