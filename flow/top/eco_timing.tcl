# ==============================================================================
# eco_timing.tcl
# Extracted timing of the repaired top, one mode and corner
# ==============================================================================

set corner   $::env(ECO_CORNER)
set mode     $::env(ECO_MODE)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

source [file dirname [info script]]/../scripts/corner_libs.tcl
read_corner_libs $corner
read_sram_libs
read_liberty $::env(TILE_LIB)

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints of the mode
# ------------------------------------------------------------------------------

read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)

# The port budgets count from the mean register arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Slack in ps, then the number of endpoints or pins that miss
set setup      [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns  [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold       [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns   [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set setup_ends [sta::endpoint_violation_count max]
set hold_ends  [sta::endpoint_violation_count min]
set slew       [sta::max_slew_violation_count]
set cap        [sta::max_capacitance_violation_count]

puts [format "summary %-6s %-6s %8.1f %9.1f %6d %8.1f %9.1f %6d %6d %6d" \
    $mode $corner $setup $setup_tns $setup_ends $hold $hold_tns $hold_ends $slew $cap]

# ------------------------------------------------------------------------------
# Worst paths and electrical misses
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
