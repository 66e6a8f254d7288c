# ==============================================================================
# scan_chains.tcl
# Top scan chains 8 and 9, stack chains checked
# ==============================================================================

set block  [ord::get_db_block]
set band   [expr {8 * 270}]
set stages 8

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

# A chain goes out along its flops and comes back, so that it starts and
# ends at its south end, next to its pins on the south edge.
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

proc chain_order {block flops band} {
  set seconds [second_stages $block $flops]
  return [pair_synchronizers $block [out_and_back [serpentine [without $flops $seconds] $band]]]
}

# ------------------------------------------------------------------------------
# Ports and their drivers
# ------------------------------------------------------------------------------

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

proc is_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}

# The flow buffers every port before global placement, so a port reaches a
# tile pin through at most one buffer.
proc from_port {net port} {
  if {$net eq [$port getNet]} { return 1 }
  set buffer [driver $net]
  if {![is_buffer $buffer]} { return 0 }
  return [expr {[[$buffer findITerm A] getNet] eq [$port getNet]}]
}

proc to_port {net port} {
  if {$net eq [$port getNet]} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![is_buffer $inst]} continue
    if {[[$inst findITerm Y] getNet] eq [$port getNet]} { return 1 }
  }
  return 0
}

proc pin_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cell beside a pin goes a few rows inside the die edge, clear of the two
# rows that the floorplan leaves out there.
proc place_beside {inst port rows} {
  lassign [pin_centre $port] x y
  set die [[ord::get_db_block] getDieArea]
  set step [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? 270 : -270}]
  $inst setLocation $x [expr {$y + $rows * $step}]
  $inst setPlacementStatus PLACED
}

# scan_out[8] and scan_out[9] are tied low in the RTL until their chains are
# stitched. The tie cell goes, and the chain drives the port through the
# flow's port buffer, or through a buffer of its own beside the pin.
proc release_tie {block port chain} {
  set net  [$port getNet]
  set inst [driver $net]
  if {[is_buffer $inst]} {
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

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "scan_out_buffer_$chain"]
  set input  [odb::dbNet_create $block "scan_out_buffer_${chain}_a"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  place_beside $buffer $port 3
  return $input
}

# ------------------------------------------------------------------------------
# Chains 0 to 7 through the tile stack
# ------------------------------------------------------------------------------

# These chains are left as the RTL connects them: scan_in[k] to tile 0,
# tile to tile by abutment, and tile 11 to scan_out[k]. Any other connection
# stops the flow here.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hpg_tile"} continue
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 945 "scan_chains: no tile index in [$inst getName]"
  }
  dict set tiles $index $inst
}
set last [expr {[dict size $tiles] - 1}]

for {set chain 0} {$chain < $stages} {incr chain} {
  set bit "\[$chain\]"
  set first_pin [[dict get $tiles 0] findITerm "scan_in$bit"]
  if {![from_port [$first_pin getNet] [$block findBTerm "scan_in$bit"]]} {
    utl::error FLW 946 "scan_chains: scan_in$bit does not reach tile 0"
  }
  for {set index 0} {$index < $last} {incr index} {
    set out_net [[[dict get $tiles $index] findITerm "scan_out$bit"] getNet]
    set in_net  [[[dict get $tiles [expr {$index + 1}]] findITerm "scan_in$bit"] getNet]
    if {$out_net eq "NULL" || $out_net ne $in_net} {
      utl::error FLW 947 "scan_chains: scan_out$bit of tile $index does not reach tile [expr {$index + 1}]"
    }
  }
  set last_pin [[dict get $tiles $last] findITerm "scan_out$bit"]
  if {![to_port [$last_pin getNet] [$block findBTerm "scan_out$bit"]]} {
    utl::error FLW 948 "scan_chains: scan_out$bit of tile $last does not reach the port"
  }
}
utl::info FLW 949 "scan_chains: chains 0 to [expr {$stages - 1}] run port to port through tiles 0 to $last"

# ------------------------------------------------------------------------------
# Chains 8 and 9 through the top's own flops
# ------------------------------------------------------------------------------

# Each chain holds the flops of one clock. It enters through a buffer beside
# its scan_in pin and leaves through a lockup latch (open while its clock is
# low) beside its scan_out pin, so that the port may be sampled later than
# the last flop is clocked.
proc stitch {block chain flops clock_net} {
  set db       [ord::get_db]
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  if {[llength [$in_net getITerms]] != 0} {
    utl::error FLW 950 "scan_chains: scan_in\[$chain\] already drives cells"
  }
  set out_net [release_tie $block $out_port $chain]

  set entry [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] "scan_entry_$chain"]
  set link  [odb::dbNet_create $block "scan_entry_${chain}_y"]
  [$entry findITerm A] connect $in_net
  [$entry findITerm Y] connect $link
  place_beside $entry $in_port 3

  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $link
    set link [[$inst findITerm QN] getNet]
  }

  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
  [$latch findITerm D]   connect $link
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q]   connect $out_net
  place_beside $latch $out_port 4
  utl::info FLW 944 "scan_chains: chain $chain holds [llength $flops] flops on [$clock_net getName]"
}

stitch $block 8 [chain_order $block $compute_flops $band] $compute_net
stitch $block 9 [chain_order $block $config_flops $band] $config_net

global_connect
