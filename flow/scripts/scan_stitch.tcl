# ==============================================================================
# scan_stitch.tcl
# Stitch scan chains by location
# ==============================================================================

# Runs after global placement. The scan flops are split by x into one strip a
# chain, and each strip is walked from south to north in bands, alternating
# direction, so that the shift wires stay short. Each chain leaves through a
# lockup latch, which holds the last bit for half a cycle so that the next tile
# can be clocked later than this one.

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chains 8
set band   [expr {4 * 270}]

set height     [[$block getDieArea] yMax]
set lockup     [$db findMaster DLLx1_ASAP7_75t_L]
set buffer     [$db findMaster BUFx2_ASAP7_75t_L]
set clock_net  [[$block findBTerm clk] getNet]

# ------------------------------------------------------------------------------
# Scan flops by location
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 911 "scan_stitch: only $count scan flops"
}

# ------------------------------------------------------------------------------
# Remove the tie cells of the scan outputs
# ------------------------------------------------------------------------------

proc release_port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} {
      set inputs {}
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "INPUT" && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          release_port_driver $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]

  set ordered {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_net   [$in_port getNet]
  set out_net  [$out_port getNet]
  if {[llength [$in_net getITerms]] != 0} {
    utl::error FLW 912 "scan_stitch: scan_in\[$chain\] already drives cells"
  }
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  release_port_driver $out_net

  # Input buffer at the south pin
  set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  set chain_net [odb::dbNet_create $block "scan_chain_${chain}_0"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $chain_net
  place_near $in_buffer $pin_x 0

  # Flops in order
  set link 0
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
    incr link
  }

  # Lockup latch and output buffer at the north pin
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm D]   connect $chain_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q]   connect $latch_net
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $latch_net
  [$out_buffer findITerm Y] connect $out_net
  set top [expr {$height - 2 * 270}]
  place_near $latch $pin_x $top
  place_near $out_buffer $pin_x $top

  utl::info FLW 913 "scan_stitch: chain $chain holds $link flops"
}

global_connect
