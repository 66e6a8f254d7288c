# ==============================================================================
# post_global_place.tcl
# Tile steps after global placement
# ==============================================================================

# Release the port registers for legalization
foreach inst $::port_registers {
  $inst setPlacementStatus PLACED
}

source $::env(HPG_ROOT)/flow/scripts/scan_stitch.tcl
