# ==============================================================================
# post_cts.tcl
# Tap balancing on the built trunk, timing repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Tap delays
# ------------------------------------------------------------------------------

source $::env(TOP_FLOW)/clock_balance.tcl
detailed_placement

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# SDC_FILE is no longer set here, so the flow SDC comes under its own name.
# With the tree built, every port budget counts from the mean register
# arrival of each corner.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)

estimate_parasitics -placement
report_clock_latency -clock clk -scene slow
report_clock_latency -clock clk -scene fast
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The platform bars every xp cell, the hold buffers among them, and the
# SRAM inputs need about 50 ps of hold at every corner.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]

source $::env(TOP_FLOW)/scan_hold.tcl

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
