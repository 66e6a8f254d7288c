# ==============================================================================
# cascade_clock.tcl
# Early clock branch for the cascade registers
# ==============================================================================

# The cascade output budget counts from the clock pin, which the tree's mean
# arrival of about 200 ps at SS would exceed. The south input and north output
# registers are therefore moved from their leaf nets to a branch taken straight
# from the clock port: a root buffer beside the pin, one trunk buffer for each
# edge and leaf buffers along the edge. Clocked early, the input registers
# also meet the -50 ps minimum input delay without hold buffers on their pins.

set block    [ord::get_db_block]
set db       [ord::get_db]
set row      270
set core     [$block getCoreArea]
set leaves   $::env(TILE_CASCADE_LEAVES)
set port_net [[$block findBTerm clk] getNet]
set pin_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_row  [expr {[$core yMin] + ([$pin_box yMin] - [$core yMin]) / $row * $row}]

proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# ------------------------------------------------------------------------------
# Root beside the clock pin
# ------------------------------------------------------------------------------

set root_net [clock_buffer BUFx16f_ASAP7_75t_L cascade_clock_root $port_net \
  [expr {[$core xMin] + 1080}] $pin_row]

# ------------------------------------------------------------------------------
# Trunk and leaves of each edge
# ------------------------------------------------------------------------------

set emptied {}
set moved   0
foreach {edge pattern y} [list \
    south {u_cascade.south_*}    [expr {[$core yMin] + 2 * $row}] \
    north {u_cascade.casc_out_*} [expr {[$core yMax] - 3 * $row}]] {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x
      lappend registers [list $x $inst]
    }
  }
  set registers [lsort -integer -index 0 $registers]
  set count [llength $registers]
  if {$count != 73} {
    utl::error FLW 941 "cascade_clock: $count $edge registers, 73 expected"
  }

  set trunk [clock_buffer BUFx12_ASAP7_75t_L cascade_clock_${edge} $root_net \
    [expr {([$core xMin] + [$core xMax]) / 2}] $y]

  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set group [lrange $registers [expr {$leaf * $count / $leaves}] \
      [expr {($leaf + 1) * $count / $leaves - 1}]]
    set sum_x 0
    foreach entry $group { set sum_x [expr {$sum_x + [lindex $entry 0]}] }
    set net [clock_buffer BUFx12_ASAP7_75t_L cascade_clock_${edge}_$leaf $trunk \
      [expr {$sum_x / [llength $group]}] $y]
    foreach entry $group {
      set clock_pin [[lindex $entry 1] findITerm CLK]
      set old [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      if {$old ni $emptied} { lappend emptied $old }
      incr moved
    }
  }
}

# ------------------------------------------------------------------------------
# Leaf buffers left without loads
# ------------------------------------------------------------------------------

set removed 0
foreach net $emptied {
  if {[llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
  odb::dbNet_destroy $net
  incr removed
}

utl::info FLW 942 "cascade_clock: $moved registers on [expr {2 * $leaves}] leaves, $removed idle leaf buffers removed"
