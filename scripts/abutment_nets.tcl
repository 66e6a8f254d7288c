# ==============================================================================
# abutment_nets.tcl
# Nets joined only by abutting tile pins
# ==============================================================================

# Usage: openroad -exit -no_init scripts/abutment_nets.tcl with ODB and OUT set
# in the environment, and SPEF to count how many of these nets an extraction
# carries. Writes one line a net without wire: its pins, whether every pin
# shape touches another, and the gap in nm where one does not.

read_db $::env(ODB)
set block [ord::get_db_block]
set out   [open $::env(OUT) w]

proc pin_boxes {iterm} {
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    break
  }
  set rect [$iterm getBBox]
  return [list [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
}

proc box_gap {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  if {$layer_a ne $layer_b} { return -1 }
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {max($dx, $dy)}]
}

set counts [dict create unwired 0 touching 0 apart 0 other 0]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    if {[llength $iterms] + [llength [$net getBTerms]] >= 2} {
      dict incr counts other
      puts $out "[$net getName] other"
    }
    continue
  }
  dict incr counts unwired
  set boxes [lmap iterm $iterms { pin_boxes $iterm }]
  set worst 0
  set names {}
  for {set i 0} {$i < [llength $iterms]} {incr i} {
    set iterm [lindex $iterms $i]
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set best -1
    for {set j 0} {$j < [llength $iterms]} {incr j} {
      if {$i == $j} continue
      foreach a [lindex $boxes $i] {
        foreach b [lindex $boxes $j] {
          set gap [box_gap $a $b]
          if {$gap >= 0 && ($best < 0 || $gap < $best)} { set best $gap }
        }
      }
    }
    if {$best < 0 || $best > $worst} { set worst [expr {$best < 0 ? 1e9 : $best}] }
  }
  if {$worst == 0} {
    dict incr counts touching
    puts $out "[$net getName] touching [join $names { }]"
  } else {
    dict incr counts apart
    puts $out "[$net getName] apart $worst [join $names { }]"
  }
}
close $out

# ------------------------------------------------------------------------------
# Nets in the extraction
# ------------------------------------------------------------------------------

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set names [dict create]
  set extracted [dict create]
  set spef [open $::env(SPEF)]
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)} $line -> index name]} {
      dict set names "*$index" [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
      if {[dict exists $names $name]} { set name [dict get $names $name] }
      dict set extracted [string map {\\ {}} $name] 1
    }
  }
  close $spef
  set carried 0
  set listed [open $::env(OUT)]
  while {[gets $listed line] >= 0} {
    if {[dict exists $extracted [string map {\\ {}} [lindex [split $line] 0]]]} { incr carried }
  }
  close $listed
  puts "abutment_nets: [dict size $extracted] nets in $::env(SPEF), $carried of them without wire"
}
puts "abutment_nets: [dict get $counts unwired] nets of macro pins only without wire, [dict get $counts touching] with touching pins, [dict get $counts apart] apart, [dict get $counts other] other nets without wire"
if {[dict get $counts apart] > 0 || [dict get $counts other] > 0} { exit 1 }
