# ==============================================================================
# post_grt.tcl
# Release of the cascade delay chains
# ==============================================================================

# post_cts.tcl keeps the chains from the repair after global routing. The
# mark comes off here, because global_connect skips marked cells, and the
# final report's global_connect must tie their supply pins.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match hold_delay* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 957 "post_grt: $released cascade delay cells released"
