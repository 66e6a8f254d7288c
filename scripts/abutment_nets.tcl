# ==============================================================================
# abutment_nets.tcl
# Nets between abutted tiles, their straps and their extraction
# ==============================================================================

# Usage: openroad -exit -no_init scripts/abutment_nets.tcl with ODB, OUT and
# SPEF set in the environment.
#
# A net between abutted tiles joins two tile pins whose shapes touch at the
# tiles' common edge. The post-route stage gives each such net one strap
# (flow/top/straps.tcl). For every net of two tile pins this checks that its
# pins are on one layer and touch, that it has a wire, that every shape of
# the wire lies on that layer inside the two pin shapes, so that the strap
# adds no metal, and that the SPEF gives the net with both pins. Any other
# net without a wire fails too. Writes one line a net to OUT.

proc cannot_run {text} {
  puts "FAIL  cannot run: $text"
  exit 2
}

foreach name {ODB OUT SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
foreach name {ODB SPEF} {
  if {![file isfile $::env($name)]} {
    cannot_run "$::env($name) is missing"
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets and pins in the extraction
# ------------------------------------------------------------------------------

# SPEF names with their escapes taken out, each with the pins of its *CONN
set names [dict create]
set extracted [dict create]
set spef [open $::env(SPEF)]
set current ""
while {[gets $spef line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)} $line -> index name]} {
    dict set names "*$index" [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
    if {[dict exists $names $name]} { set name [dict get $names $name] }
    set current [string map {\\ {}} $name]
    dict set extracted $current {}
  } elseif {$current ne "" && [regexp {^\*I (\S+)} $line -> pin]} {
    regexp {^(\*[0-9]+)(:.*)$} $pin -> index rest
    if {[info exists index] && [dict exists $names $index]} {
      set pin "[dict get $names $index]$rest"
    }
    unset -nocomplain index rest
    dict lappend extracted $current [string map {\\ {}} $pin]
  } elseif {[regexp {^\*END} $line]} {
    set current ""
  }
}
close $spef
if {[dict size $extracted] == 0} {
  cannot_run "no D_NET in $::env(SPEF)"
}

# ------------------------------------------------------------------------------
# Nets of two tile pins
# ------------------------------------------------------------------------------

proc pin_box {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set rect [$iterm getBBox]
  list [lsort -unique $layers] [llength $layers] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Every shape of a wire, as {layer x0 y0 x1 y1}, vias as their cut layer
proc wire_shapes {wire} {
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set step  [odb::new_dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        lappend shapes [list via 0 0 0 0]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set out [open $::env(OUT) w]
set counts [dict create nets 0 strapped 0 carried 0 failed 0 other 0]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set iterms [$net getITerms]
  set tiles {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend tiles $iterm }
  }
  set wire [$net getWire]
  if {[llength $iterms] != 2 || [llength $tiles] != 2 || [llength [$net getBTerms]] > 0} {
    if {$wire eq "NULL" && [llength $iterms] + [llength [$net getBTerms]] >= 2} {
      dict incr counts other
      puts $out "[$net getName] FAIL no wire, and not a net of two tile pins"
    }
    continue
  }
  dict incr counts nets
  set name [$net getName]
  set pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lassign [pin_box [lindex $iterms 0]] layers_a count_a ax0 ay0 ax1 ay1
  lassign [pin_box [lindex $iterms 1]] layers_b count_b bx0 by0 bx1 by1
  set faults {}
  if {$count_a != 1 || $count_b != 1 || $layers_a ne $layers_b} {
    lappend faults "pins not one shape each on one layer"
  }
  set touch_x [expr {$ax0 == $bx0 && $ax1 == $bx1 && ($ay1 == $by0 || $by1 == $ay0)}]
  set touch_y [expr {$ay0 == $by0 && $ay1 == $by1 && ($ax1 == $bx0 || $bx1 == $ax0)}]
  if {!$touch_x && !$touch_y} {
    lappend faults "pins do not meet end to end"
  }
  # The union of two pins that meet end to end is their bounding box.
  set ux0 [expr {min($ax0, $bx0)}]
  set uy0 [expr {min($ay0, $by0)}]
  set ux1 [expr {max($ax1, $bx1)}]
  set uy1 [expr {max($ay1, $by1)}]
  if {$wire eq "NULL"} {
    lappend faults "no wire"
  } else {
    set shapes [wire_shapes $wire]
    if {[llength $shapes] == 0} {
      lappend faults "empty wire"
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne $layers_a} {
        lappend faults "wire on $layer, pins on $layers_a"
      } elseif {$x0 < $ux0 || $y0 < $uy0 || $x1 > $ux1 || $y1 > $uy1} {
        lappend faults "wire ($x0 $y0 $x1 $y1) outside its pins ($ux0 $uy0 $ux1 $uy1)"
      }
    }
  }
  set plain [string map {\\ {}} $name]
  if {![dict exists $extracted $plain]} {
    lappend faults "not in the SPEF"
  } else {
    set conn [dict get $extracted $plain]
    foreach iterm $iterms {
      set pin "[string map {\\ {}} [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
      if {$pin ni $conn} {
        lappend faults "$pin not on the SPEF's net"
      }
    }
    if {[llength $faults] == 0} { dict incr counts carried }
  }
  if {[llength $faults] == 0} {
    dict incr counts strapped
    puts $out "$name pass [join $pins { }]"
  } else {
    dict incr counts failed
    puts $out "$name FAIL [join $faults {; }]: [join $pins { }]"
  }
}
close $out

dict with counts {
  puts "abutment_nets: $nets nets of two tile pins, $strapped strapped inside touching pins\
    and in $::env(SPEF) with both pins, $failed failed; $other other nets without wire"
  if {$failed > 0 || $other > 0 || $nets == 0} {
    set shown 0
    set listed [open $::env(OUT)]
    while {[gets $listed line] >= 0 && $shown < 5} {
      if {[string match "* FAIL *" $line]} { puts "FAIL  $line"; incr shown }
    }
    close $listed
    exit 1
  }
}
puts "pass  abutment: every net between abutted tiles is strapped inside its pins and extracted"
