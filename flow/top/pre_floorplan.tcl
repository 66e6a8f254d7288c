# ==============================================================================
# pre_floorplan.tcl
# Floorplan DEF from the netlist that this step reads
# ==============================================================================

set ::env(FLOORPLAN_IN)     $::env(RESULTS_DIR)/1_synth.odb
set ::env(FLOORPLAN_OUT)    $::env(FLOORPLAN_DEF)
set ::env(FLOORPLAN_REPORT) $::env(REPORTS_DIR)/floorplan.txt
exec openroad -python -exit -no_splash $::env(TOP_FLOW)/floorplan.py >@ stdout 2>@ stderr
