# ==============================================================================
# tile_timing.tcl
# Placed tile timing and cell mix
# ==============================================================================

# Reads TILE_ODB with TILE_SDC, at the slow corner with placement parasitics
# and ideal clocks.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ODB)

# ------------------------------------------------------------------------------
# Cell mix
# ------------------------------------------------------------------------------

set cells 0
set flops 0
set gates 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[string match *_SL $name]} { incr slvt }
}
puts [format "cells %d  flops %d  clock gates %d  SLVT %d (%.1f%%)" \
  $cells $flops $gates $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area

# ------------------------------------------------------------------------------
# Timing by constraint set
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
puts "\n==== [file tail $::env(TILE_SDC)]"
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end

# Worst register path into each unit
foreach unit {u_phase u_cosine u_curve u_quant u_cascade} {
  set path [lindex [find_timing_paths -path_delay max -from [all_registers] -to [get_cells "$unit.*"]] 0]
  if {$path ne ""} {
    puts [format "%-10s slack %7.1f  from %s" $unit [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}

report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from [all_inputs] -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [all_outputs] -fields {fanout cap slew} -digits 1
