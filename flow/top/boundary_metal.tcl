# ==============================================================================
# boundary_metal.tcl
# Nearest metal of the top to each die edge, layer by layer
# ==============================================================================

# Usage: openroad -exit -no_init flow/top/boundary_metal.tcl with TOP_ODB set
# in the environment. For each die edge and each routing layer it prints the
# distance in um from the edge to the nearest shape of the top: macro and
# cell pins and obstructions as their abstracts give them, ports, supply
# straps and signal wires, with what that shape is. A block placed against
# the top must keep its own spacing from these shapes. A shape outside the
# die, or a macro in an orientation that the script does not handle, stops
# it with a FAIL line.

proc fail {text} {
  puts "FAIL  boundary: $text"
  exit 1
}

if {![info exists ::env(TOP_ODB)] || ![file isfile $::env(TOP_ODB)]} {
  puts "FAIL  cannot run: TOP_ODB is not set or missing"
  exit 2
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}

array set nearest {}
proc note {layer x0 y0 x1 y1 what} {
  global nearest die_box
  lassign $die_box dx0 dy0 dx1 dy1
  foreach {edge distance} [list south [expr {$y0 - $dy0}] north [expr {$dy1 - $y1}] \
                                west [expr {$x0 - $dx0}] east [expr {$dx1 - $x1}]] {
    if {$distance < 0} {
      fail "$what on $layer lies [expr {-$distance}] units outside the $edge edge"
    }
    set key $edge,$layer
    if {![info exists nearest($key)] || $distance < [lindex $nearest($key) 0]} {
      set nearest($key) [list $distance $what]
    }
  }
}

# A master shape in the top's coordinates, from the instance's box and
# orientation (masters have their origin at their lower left corner).
proc placed {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  switch [$inst getOrient] {
    R0   { list [expr {$bx0 + $x0}] [expr {$by0 + $y0}] [expr {$bx0 + $x1}] [expr {$by0 + $y1}] }
    MX   { list [expr {$bx0 + $x0}] [expr {$by1 - $y1}] [expr {$bx0 + $x1}] [expr {$by1 - $y0}] }
    MY   { list [expr {$bx1 - $x1}] [expr {$by0 + $y0}] [expr {$bx1 - $x0}] [expr {$by0 + $y1}] }
    R180 { list [expr {$bx1 - $x1}] [expr {$by1 - $y1}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}] }
    default { fail "[$inst getName] has orientation [$inst getOrient]" }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? [$master getName] : "cell"}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} continue
        note [[$box getTechLayer] getName] {*}[placed $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          "$kind pin [$mterm getName]"
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box isVia]} continue
    note [[$box getTechLayer] getName] {*}[placed $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      "$kind obstruction"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "port [$bterm getName]"
    }
  }
}
set paths [odb::new_dbWirePathItr]
set path  [odb::new_dbWirePath]
set step  [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      note [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "strap [$net getName]"
    }
  }
  if {[$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} continue
      note [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
        "wire [$net getName]"
    }
  }
}

puts [format "%-6s %-6s %10s  %s" edge layer um nearest]
foreach edge {south north west east} {
  foreach layer $routing {
    if {![info exists nearest($edge,$layer)]} {
      puts [format "%-6s %-6s %10s  %s" $edge $layer - "no shape"]
      continue
    }
    lassign $nearest($edge,$layer) distance what
    puts [format "%-6s %-6s %10.3f  %s" $edge $layer [expr {double($distance) / $units}] $what]
  }
}
puts "pass  boundary: no shape outside the die"
