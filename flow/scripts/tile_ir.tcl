# ==============================================================================
# tile_ir.tcl
# Static drop of the tile grid from its M6 pins
# ==============================================================================

# Reads TILE_ODB with TILE_SPEF and TILE_SDC at the session's one corner.
# Every input toggles at TILE_ACTIVITY, and the clock at its own rate, which
# must give at least TILE_MIN_POWER_MW so that the drop is not understated.
# The estimate is vectorless, so every clock gate counts as open half the
# time. The grid is fed over its M6 pins. Fails when the drop on either
# supply net exceeds TILE_IR_PCT of the supply.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ODB)
read_spef $::env(TILE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_power_activity -input -activity $::env(TILE_ACTIVITY)
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set power_mw [expr {$total * 1e3}]
puts [format "power %.3f mW at activity %s" $power_mw $::env(TILE_ACTIVITY)]
if {$power_mw < $::env(TILE_MIN_POWER_MW)} {
  puts [format "FAIL  power %.3f mW below the %s mW to be covered" $power_mw $::env(TILE_MIN_POWER_MW)]
  exit 1
}

# ------------------------------------------------------------------------------
# Drop on each supply net
# ------------------------------------------------------------------------------

set supply  $::env(VOLTAGE)
set failed  0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  utl::teeStringBegin
  analyze_power_grid -net $net -source_type STRAPS
  set report [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $report -> drop]} {
    puts "FAIL  no worst-case drop reported for $net"
    exit 1
  }
  set percent [expr {100.0 * $drop / $supply}]
  if {$percent > $::env(TILE_IR_PCT)} {
    puts [format "FAIL  %s drops %.2f mV, %.3f%% of %.2f V, over %s%%" $net [expr {$drop * 1e3}] $percent $supply $::env(TILE_IR_PCT)]
    set failed 1
  } else {
    puts [format "pass  %s drops %.2f mV, %.3f%% of %.2f V, within %s%%" $net [expr {$drop * 1e3}] $percent $supply $::env(TILE_IR_PCT)]
  }
}
exit $failed
