# ==============================================================================
# hpg_top_flow.sdc
# Top constraints for placement, tree and repair
# ==============================================================================

# The functional constraints with scan_en left free, so that the shift
# paths of the chains get hold repair at the functional period.

set root [expr {[info exists ::env(HPG_ROOT)] ? $::env(HPG_ROOT) : [pwd]}]
source $root/constraints/hpg_top_func.sdc

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The enable is static in each mode and fans out to every scan flop, so its
# own paths are not timed in the flow. test_mode stays at 0, its functional
# value, so that placement does not time the reset bypass, which only shift
# mode uses and times.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
