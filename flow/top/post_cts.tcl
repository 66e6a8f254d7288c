# ==============================================================================
# post_cts.tcl
# SRAM clocks on the register tree, timing repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, fed from a net of the register tree
# and placed beside that net's driver, so that it drives the long wire to a
# western column alone. Of the twelve tree nets nearest to the SRAM, the one
# that brings the SRAM closest to the mean register arrival at SS is kept.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *cfg_clk* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      lappend taps [list $net {*}[$driver getLocation]]
    }
  }
}

estimate_parasitics -placement
set arrivals [lmap pin [all_registers -clock_pins -clock clk] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  get_property $pin arrival_max_rise
}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set index 0
foreach entry $::top_sram_clocks {
  set sram [lindex $entry 0]
  set pin  [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set ranked [lsort -integer -index 0 [lmap tap $taps {
    lassign $tap net x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $x $y
  }]]

  set drive [odb::dbInst_create $block $buffer "sram_clock_$index"]
  set net   [odb::dbNet_create $block "sram_clock_net_$index"]
  $net setSigType CLOCK
  [$drive findITerm Y] connect $net
  $pin connect $net
  set sta_pin [sta::find_pin "[$sram getName]/clk"]

  set best ""
  foreach candidate [lrange $ranked 0 11] {
    lassign $candidate distance tap x y
    [$drive findITerm A] disconnect
    [$drive findITerm A] connect $tap
    $drive setLocation $x [expr {$y + 270}]
    estimate_parasitics -placement
    set off [expr {abs([get_property $sta_pin arrival_max_rise] - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $tap $x $y]
    }
  }
  lassign $best off tap x y
  [$drive findITerm A] disconnect
  [$drive findITerm A] connect $tap
  $drive setLocation $x [expr {$y + 270}]
  $drive setPlacementStatus PLACED
  utl::info FLW 952 [format "post_cts: %s clocked from %s, %.0f ps from the mean register arrival of %.0f ps" \
    [$sram getName] [$tap getName] $off $mean]
  incr index
}
detailed_placement

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# SDC_FILE is no longer set here, so the flow SDC comes under its own name.
# With the tree built, every port budget counts from the mean register
# arrival of each corner.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)

estimate_parasitics -placement
report_clock_latency -clock clk -scene slow
report_clock_latency -clock clk -scene fast
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The platform bars every xp cell, the hold buffers among them, and the
# SRAM inputs need about 50 ps of hold at every corner.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
