# ==============================================================================
# tile_clock.tcl
# Clock insertion and skew of a routed tile
# ==============================================================================

# Reads TILE_ODB with TILE_SPEF (placement estimates if empty) and TILE_SDC at
# the one corner that the session has loaded, with derates set to 1, and fails when the insertion or
# the skew of the balanced tree exceeds TILE_INSERTION_PS or TILE_SKEW_PS.
# Registers on the cascade branch (nets cascade_clock_*) are reported apart,
# since they are clocked early on purpose.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ODB)
if {$::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}

# ------------------------------------------------------------------------------
# Arrival at every flop
# ------------------------------------------------------------------------------

set tree    {}
set cascade {}
set port_net [[[[ord::get_db_block] findBTerm clk] getNet] getName]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_cells -of_objects $pin]
  if {![string match SDFH* [get_property [get_lib_cells -of_objects $inst] name]]} continue
  if {[get_full_name [get_nets -of_objects $pin]] eq $port_net} {
    puts "FAIL  [get_full_name $pin] hangs on the clock port net, so no tree is built"
    exit 1
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    puts "FAIL  [get_full_name $pin] has no clock arrival"
    exit 1
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[string match cascade_clock_* $net]} {
    lappend cascade $arrival
  } else {
    lappend tree $arrival
  }
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean]
}

if {[llength $tree] < 100} {
  puts "FAIL  only [llength $tree] flops on the tree"
  exit 1
}
lassign [spread $tree] low high mean
set insertion $high
set skew [expr {$high - $low}]
set corner $::env(CORNER)

puts [format "corner %s  tree: %d flops, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $corner [llength $tree] $low $high $mean $skew]
if {[llength $cascade]} {
  lassign [spread $cascade] cascade_low cascade_high cascade_mean
  set insertion [expr {max($insertion, $cascade_high)}]
  puts [format "corner %s  cascade branch: %d flops, %.1f to %.1f ps, %.1f ps before the tree's mean" \
    $corner [llength $cascade] $cascade_low $cascade_high [expr {$mean - $cascade_mean}]]
  lassign [spread [concat $tree $cascade]] all_low all_high
  puts [format "corner %s  all flops: %.1f to %.1f ps, spread %.1f ps" \
    $corner $all_low $all_high [expr {$all_high - $all_low}]]
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set failed 0
if {$insertion > $::env(TILE_INSERTION_PS)} {
  puts [format "FAIL  insertion %.1f ps over %s ps" $insertion $::env(TILE_INSERTION_PS)]
  set failed 1
} else {
  puts [format "pass  insertion %.1f ps within %s ps" $insertion $::env(TILE_INSERTION_PS)]
}
if {$skew > $::env(TILE_SKEW_PS)} {
  puts [format "FAIL  skew %.1f ps over %s ps" $skew $::env(TILE_SKEW_PS)]
  set failed 1
} else {
  puts [format "pass  skew %.1f ps within %s ps" $skew $::env(TILE_SKEW_PS)]
}
exit $failed
