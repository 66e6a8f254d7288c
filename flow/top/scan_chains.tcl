# ==============================================================================
# scan_chains.tcl
# Top scan segments ahead of the tile stack
# ==============================================================================

set block  [ord::get_db_block]
set band   [expr {8 * 270}]

set compute_net [[$block findBTerm clk] getNet]
set config_net  [[$block findBTerm cfg_clk] getNet]

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------

set compute_flops {}
set config_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $compute_net} {
    lappend compute_flops $inst
  } elseif {$clock eq $config_net} {
    lappend config_flops $inst
  } else {
    utl::error FLW 941 "scan_chains: [$inst getName] is clocked by [$clock getName]"
  }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Bands of eight rows from south to north, walked in alternate directions.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# A segment goes out along its flops and comes back, so that it starts and
# ends at its south end, next to the scan pins.
proc out_and_back {flops} {
  set out  {}
  set back {}
  foreach {first second} $flops {
    lappend out $first
    if {$second ne ""} { set back [linsert $back 0 $second] }
  }
  return [concat $out $back]
}

# A synchronizer's first stage must be followed by its own second stage, so
# that its output reaches no other flop and no chain ends on it. Synthesis
# names the second stage after the output q.
proc second_stage {block inst} {
  set name [$inst getName]
  foreach partner {stage_2 q} {
    set other [$block findInst [string map [list stage_1 $partner] $name]]
    if {$other ne "NULL"} { return $other }
  }
  utl::error FLW 942 "scan_chains: no second stage for $name"
}

proc second_stages {block flops} {
  return [lmap inst $flops {
    if {![string match {*.stage_1*} [$inst getName]]} continue
    second_stage $block $inst
  }]
}

# Second stages are taken out before the flops are ordered, and each goes
# back in right after its own first stage.
proc without {flops removed} {
  return [lmap inst $flops { if {$inst in $removed} continue; set inst }]
}

proc pair_synchronizers {block flops} {
  set ordered {}
  foreach inst $flops {
    lappend ordered $inst
    if {[string match {*.stage_1*} [$inst getName]]} {
      lappend ordered [second_stage $block $inst]
    }
  }
  return $ordered
}

# ------------------------------------------------------------------------------
# Port drivers
# ------------------------------------------------------------------------------

# The flow buffers every port before global placement, so a port net may
# reach the logic through one buffer.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

proc from_port {net port} {
  if {$net eq [$port getNet]} { return 1 }
  set buffer [driver $net]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
  return [expr {[[$buffer findITerm A] getNet] eq [$port getNet]}]
}

# scan_out[8] is tied low in the RTL until chain 8 is stitched, so the flow
# gave the port no buffer. The tie cell goes, and the latch drives the port
# through a buffer of its own below the pin.
proc release_tie {block port} {
  set net  [$port getNet]
  set inst [driver $net]
  if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set inst [driver $net]
    set buffered 1
  } else {
    set buffered 0
  }
  if {$inst eq "NULL" || ![string match TIE* [[$inst getMaster] getName]]} {
    utl::error FLW 943 "scan_chains: [$net getName] is not tied"
  }
  odb::dbInst_destroy $inst
  if {$buffered} { return $net }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "scan_out_buffer_8"]
  set input  [odb::dbNet_create $block "scan_out_buffer_8_a"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 3 * 270}]
  $buffer setPlacementStatus PLACED
  return $input
}

# ------------------------------------------------------------------------------
# Stitch one segment
# ------------------------------------------------------------------------------

# The tiles leave no horizontal layer free over the stack, so a long scan
# net that the flow buffers on a straight line across it cannot be routed.
# Each segment therefore enters through a buffer at the south-west corner of
# the stack and leaves through its latch there, or for chain 8 at the north
# end of the feed channel, and its long wires stay west of the stack.
proc stitch {block chain flops in_net clock_net end_net entry_x entry_y latch_x latch_y} {
  set db [ord::get_db]
  set entry [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] "scan_entry_$chain"]
  set link  [odb::dbNet_create $block "scan_entry_${chain}_y"]
  [$entry findITerm A] connect $in_net
  [$entry findITerm Y] connect $link
  $entry setLocation $entry_x $entry_y
  $entry setPlacementStatus PLACED

  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $link
    set link [[$inst findITerm QN] getNet]
  }

  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
  [$latch findITerm D]   connect $link
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q]   connect $end_net
  $latch setLocation $latch_x $latch_y
  $latch setPlacementStatus PLACED
  utl::info FLW 944 "scan_chains: chain $chain holds [llength $flops] top flops"
}

# ------------------------------------------------------------------------------
# Chains 0 to 7 into tile 0
# ------------------------------------------------------------------------------

set tile_0 [$block findInst {g_tile[0].u_tile}]
if {$tile_0 eq "NULL"} {
  set tile_0 [$block findInst {g_tile\[0\].u_tile}]
}
set corner_x [expr {[[$tile_0 getBBox] xMin] - 3000}]
set corner_y [expr {[[$tile_0 getBBox] yMin] / 2}]

set seconds [second_stages $block $compute_flops]
set ordered [serpentine [without $compute_flops $seconds] $band]
set count   [llength $ordered]
set chains  8
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set segment [pair_synchronizers $block [out_and_back [lrange $ordered $first $last]]]

  set port     [$block findBTerm "scan_in\[$chain\]"]
  set tile_pin [$tile_0 findITerm "scan_in\[$chain\]"]
  set port_net [$tile_pin getNet]
  if {![from_port $port_net $port]} {
    utl::error FLW 945 "scan_chains: scan_in\[$chain\] does not reach tile 0"
  }
  $tile_pin disconnect
  set tile_net [odb::dbNet_create $block "scan_top_$chain"]
  $tile_pin connect $tile_net

  stitch $block $chain $segment $port_net $compute_net $tile_net \
    $corner_x $corner_y $corner_x [expr {$corner_y + 270}]
}

# ------------------------------------------------------------------------------
# Chain 8 from scan_in[8] to scan_out[8]
# ------------------------------------------------------------------------------

set in_port  [$block findBTerm "scan_in\[8\]"]
set out_port [$block findBTerm "scan_out\[8\]"]
set in_net   [$in_port getNet]
if {$in_net eq "NULL"} {
  set in_net [odb::dbNet_create $block "scan_in_8"]
  $in_port connect $in_net
}
set out_net [release_tie $block $out_port]

set seconds [second_stages $block $config_flops]
set ordered [pair_synchronizers $block [out_and_back [serpentine [without $config_flops $seconds] $band]]]
set north_y [expr {[[$block getDieArea] yMax] - 3 * 270}]
stitch $block 8 $ordered $in_net $config_net $out_net \
  $corner_x [expr {$corner_y + 540}] $corner_x $north_y

global_connect
