# ==============================================================================
# straps.tcl
# Wires over the touching pins of abutted tiles
# ==============================================================================

# Usage: openroad -exit -no_init flow/top/straps.tcl with STRAP_INPUT and
# STRAP_OUTPUT (databases) set in the environment.
#
# The cascade and scan nets between abutted tiles join two tile pins whose
# shapes touch at the tiles' common edge, so the router gives them no wire
# and the top's extraction has nothing to annotate on them. Each such net
# gets one wire on the pins' layer, at their width, along their common
# centre line, from the centre of one pin to the centre of the other, and
# joined to both pins. With its end extensions of half its width it lies
# inside the two pin shapes, so it adds no metal outside them and changes no
# rule check. A net whose pins are not two tile pins on one routing layer
# that meet end to end along one centre line stops the session.

proc strap_fail {text} {
  puts "FAIL  straps: $text"
  exit 1
}

foreach name {STRAP_INPUT STRAP_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    strap_fail "$name is not set"
  }
}
if {![file isfile $::env(STRAP_INPUT)]} {
  strap_fail "$::env(STRAP_INPUT) is missing"
}

read_db $::env(STRAP_INPUT)
set block [ord::get_db_block]

# The one shape of a tile pin, in the top's coordinates
proc strap_pin {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [$box getTechLayer]
    }
  }
  if {[llength $layers] != 1} {
    strap_fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has [llength $layers] shapes"
  }
  set rect [$iterm getBBox]
  return [list [lindex $layers 0] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set strapped 0
set lengths 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} continue
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 2} {
    strap_fail "[$net getName] has no wire and is not a net of two tile pins"
  }
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      strap_fail "[$net getName] has no wire and joins [[$iterm getInst] getName], not a tile"
    }
  }
  lassign $iterms a b
  lassign [strap_pin $a] layer_a ax0 ay0 ax1 ay1
  lassign [strap_pin $b] layer_b bx0 by0 bx1 by1
  if {$layer_a ne $layer_b} {
    strap_fail "[$net getName] joins pins on [$layer_a getName] and [$layer_b getName]"
  }
  set layer $layer_a
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set same [expr {$ax0 == $bx0 && $ax1 == $bx1}]
    set touch [expr {$ay1 == $by0 || $by1 == $ay0}]
    set width [expr {$ax1 - $ax0}]
    set x [expr {($ax0 + $ax1) / 2}]
    set points [list $x [expr {($ay0 + $ay1) / 2}] $x [expr {($by0 + $by1) / 2}]]
    set length [expr {abs([lindex $points 3] - [lindex $points 1])}]
  } else {
    set same [expr {$ay0 == $by0 && $ay1 == $by1}]
    set touch [expr {$ax1 == $bx0 || $bx1 == $ax0}]
    set width [expr {$ay1 - $ay0}]
    set y [expr {($ay0 + $ay1) / 2}]
    set points [list [expr {($ax0 + $ax1) / 2}] $y [expr {($bx0 + $bx1) / 2}] $y]
    set length [expr {abs([lindex $points 2] - [lindex $points 0])}]
  }
  if {!$same || !$touch} {
    strap_fail "[$net getName]: its pins do not meet end to end along one centre line"
  }
  if {$width != [$layer getWidth] || $width % 2 != 0} {
    strap_fail "[$net getName]: pin width $width on [$layer getName], not the layer's width"
  }

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [lindex $points 0] [lindex $points 1]
  $encoder addITerm $a
  $encoder addPoint [lindex $points 2] [lindex $points 3]
  $encoder addITerm $b
  $encoder end
  incr strapped
  incr lengths $length
}

write_db $::env(STRAP_OUTPUT)
puts [format "straps: %d nets between abutted tiles strapped, %.3f um of wire" \
  $strapped [expr {$lengths / double([$block getDbUnitsPerMicron])}]]
