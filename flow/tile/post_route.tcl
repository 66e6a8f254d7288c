# ==============================================================================
# post_route.tcl
# Removal of the V1 keep-outs
# ==============================================================================

foreach guard $::cut_guards {
  odb::dbObstruction_destroy $guard
}
utl::info FLW 963 "post_route: [llength $::cut_guards] V1 keep-outs removed"
