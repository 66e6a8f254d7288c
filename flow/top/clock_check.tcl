# ==============================================================================
# clock_check.tcl
# Clock latency and skew across the hierarchy
# ==============================================================================

set corner   $::env(TOP_CORNER)

set max_latency   595.0
set max_skew      100.0
set max_neighbour 20.0

# Libraries of one corner
source [file dirname [info script]]/../scripts/corner_libs.tcl
read_corner_libs $corner
read_sram_libs
read_liberty $::env(TILE_LIB)

read_db $::env(TOP_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Without parasitics of the routed layout, clock wires are estimated on M5 as
# the flow builds the tree.
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
puts "corner $corner"

# Arrivals are read without the OCV derates, so that latency and skew are
# those of the tree itself, as the tile's own figures are.
unset_timing_derate

# ------------------------------------------------------------------------------
# Tile insertion from its Liberty
# ------------------------------------------------------------------------------

# The tile view gives the earliest and latest register of its own tree as
# min_clock_tree_path and max_clock_tree_path on its clock pin.
proc tile_insertion {path} {
  set text [read [open $path]]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      puts "FAIL tile view has no $kind"
      exit 1
    }
    lappend found $value
  }
  return $found
}
lassign [tile_insertion $::env(TILE_LIB)] tile_early tile_late
puts [format "tile insertion %.1f to %.1f ps" $tile_early $tile_late]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || abs($value) > 1e6} {
    puts "FAIL no clock arrives at [get_full_name $pin]"
    exit 1
  }
  return $value
}

set top_late  {}
set sram_late {}
set named     {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "hpg_tile"} continue
  set value [arrival $pin max]
  lappend top_late $value
  lappend named [list $value [get_full_name $pin]]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_late $value
  }
}

set tile_pins {}
for {set index 0} {$index < 12} {incr index} {
  set pin [get_pins "g_tile\\\[$index\\\].u_tile/clk"]
  lappend tile_pins [list [arrival $pin min] [arrival $pin max]]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set failed 0
proc judge {name value limit} {
  global failed
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%-4s %-36s %8.1f ps  (limit %.0f)" $verdict $name $value $limit]
}

set top_min [tcl::mathfunc::min {*}$top_late]
set top_max [tcl::mathfunc::max {*}$top_late]
set top_mean [expr {[tcl::mathop::+ {*}$top_late] / [llength $top_late]}]
puts [format "top registers and SRAMs %d, latency %.1f to %.1f ps, mean %.1f ps" \
  [llength $top_late] $top_min $top_max $top_mean]
puts [format "SRAM clock pins %d, %.1f to %.1f ps" [llength $sram_late] \
  [tcl::mathfunc::min {*}$sram_late] [tcl::mathfunc::max {*}$sram_late]]
foreach entry [lrange [lsort -real -index 0 $named] end-4 end] {
  puts [format "  late %7.1f ps  %s" {*}$entry]
}

set all_min $top_min
set all_max $top_max
set neighbour 0.0
set previous ""
set index 0
puts "tile  pin  registers early  registers late"
foreach entry $tile_pins {
  set late [lindex $entry 1]
  set registers_early [expr {$late + $tile_early}]
  set registers_late  [expr {$late + $tile_late}]
  puts [format "%4d  %5.1f  %15.1f  %14.1f" $index $late $registers_early $registers_late]
  set all_min [expr {min($all_min, $registers_early)}]
  set all_max [expr {max($all_max, $registers_late)}]
  if {$previous ne ""} {
    set neighbour [expr {max($neighbour, abs($late - $previous))}]
  }
  set previous $late
  incr index
}

# cfg_clk has a trunk of its own and no tile below it.
set config_late [lmap pin [all_registers -clock_pins -clock cfg_clk] { arrival $pin max }]
puts [format "cfg_clk registers %d, latency %.1f to %.1f ps" [llength $config_late] \
  [tcl::mathfunc::min {*}$config_late] [tcl::mathfunc::max {*}$config_late]]

judge "root to any register" $all_max $max_latency
judge "cfg_clk root to any register" [tcl::mathfunc::max {*}$config_late] $max_latency
judge "skew across the hierarchy" [expr {$all_max - $all_min}] $max_skew
judge "neighbouring tile clock pins" $neighbour $max_neighbour

exit $failed
