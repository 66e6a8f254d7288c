# ==============================================================================
# tile_cascade.tcl
# Setup and hold margin of the cascade inputs
# ==============================================================================

# Reads TILE_ODB with TILE_SPEF and TILE_SDC at the one corner that the
# session has loaded, with the SDC's derates, and fails when a path from a
# casc_in_* port misses setup or hold, or when a port reaches no register.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ODB)
read_spef $::env(TILE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set ports  [get_ports casc_in_*]
set failed 0

# ------------------------------------------------------------------------------
# Worst path of each port
# ------------------------------------------------------------------------------

proc port_slacks {ports delay} {
  set slacks {}
  foreach port $ports {
    set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
    if {$path eq ""} {
      dict set slacks [get_full_name $port] ""
      continue
    }
    dict set slacks [get_full_name $port] [list [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  return $slacks
}

set setup [port_slacks $ports max]
set hold  [port_slacks $ports min]

set window {}
dict for {port entry} $setup {
  set other [dict get $hold $port]
  if {$entry eq "" || $other eq ""} {
    puts "FAIL  $port reaches no register"
    set failed 1
    continue
  }
  lappend window [list [expr {[lindex $entry 0] + [lindex $other 0]}] $port]
}
if {![llength $window]} {
  puts "FAIL  no timed path from casc_in_*"
  exit 1
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

proc worst {slacks} {
  set worst ""
  dict for {port entry} $slacks {
    if {$entry eq ""} continue
    if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} {
      set worst [list {*}$entry $port]
    }
  }
  return $worst
}

lassign [worst $setup] setup_slack setup_end setup_port
lassign [worst $hold]  hold_slack  hold_end  hold_port
lassign [lindex [lsort -real -index 0 $window] 0] window_low window_port

puts [format "corner %s  cascade inputs: %d ports timed" $corner [llength $window]]
puts [format "corner %s  setup slack %7.1f ps  %s to %s" $corner $setup_slack $setup_port $setup_end]
puts [format "corner %s  hold slack  %7.1f ps  %s to %s" $corner $hold_slack $hold_port $hold_end]
puts [format "corner %s  narrowest setup plus hold %.1f ps at %s" $corner $window_low $window_port]

if {$setup_slack < 0} {
  puts [format "FAIL  setup slack %.1f ps at %s" $setup_slack $setup_end]
  set failed 1
}
if {$hold_slack < 0} {
  puts [format "FAIL  hold slack %.1f ps at %s" $hold_slack $hold_end]
  set failed 1
}
if {!$failed} {
  puts "pass  cascade inputs meet setup and hold at $corner"
}
exit $failed
