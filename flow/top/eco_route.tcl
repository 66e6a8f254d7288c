# ==============================================================================
# eco_route.tcl
# Detailed route and fill cells after a top repair
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
detailed_route \
  -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log

# ------------------------------------------------------------------------------
# Fill cells and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
