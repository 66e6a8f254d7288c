# ==============================================================================
# handoff_spef.tcl
# Parasitics of a routed database for hand-off
# ==============================================================================

read_db $::env(HANDOFF_ODB)

# The kit's extraction rules hold a single process corner, so the file of
# every corner is written from the one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

foreach spef $::env(HANDOFF_SPEF) {
  write_spef $spef
}
