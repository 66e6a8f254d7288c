# ==============================================================================
# handoff_lef_readback.tcl
# Top abstract supply pins against the grid straps
# ==============================================================================

set view       $::env(HANDOFF_LEF)
set cell_name  hpg_top
set bump_layer M9
set supplies   {VDD POWER VSS GROUND}

proc fail {text} {
  puts "FAIL  lef readback: $text"
  exit 1
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {shape} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return "([join [lmap value $shape {format %.3f [expr {double($value) / $units}]}] {, }]) um"
}

# Shapes that touch count as a short.
proc touches {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
}

# ------------------------------------------------------------------------------
# Database and abstract
# ------------------------------------------------------------------------------

# The abstract is read as a library beside the database that it was written
# from, so both share one technology and one grid of units.
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[catch {read_lef -library $view} message]} {
  fail "OpenROAD cannot read $view: $message"
}
set library [[ord::get_db] findLib [file rootname [file tail $view]]]
if {$library eq "NULL"} {
  fail "$view gives no library"
}
set master [$library findMaster $cell_name]
if {$master eq "NULL"} {
  fail "$view holds no macro $cell_name"
}

# ------------------------------------------------------------------------------
# Supply ports against the straps
# ------------------------------------------------------------------------------

set ports {}
set counts {}
dict for {net use} $supplies {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fail "$view has no pin $net"
  }
  if {[$mterm getSigType] ne $use} {
    fail "pin $net in $view has USE [$mterm getSigType], not $use"
  }

  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict set ports $net [list $layer [rect $box]] 1
      if {$layer eq $bump_layer} {
        dict set found [rect $box] 1
      }
    }
  }

  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $bump_layer} {
        dict set straps [rect $box] 1
      }
    }
  }
  if {![dict size $straps]} {
    fail "net $net has no $bump_layer straps in the database"
  }

  set missing {}
  foreach strap [dict keys $straps] {
    if {![dict exists $found $strap]} {
      lappend missing $strap
    }
  }
  set extra {}
  foreach port [dict keys $found] {
    if {![dict exists $straps $port]} {
      lappend extra $port
    }
  }
  if {[llength $missing]} {
    fail "pin $net lacks [llength $missing] of [dict size $straps] $bump_layer straps, first at [microns [lindex $missing 0]]"
  }
  if {[llength $extra]} {
    fail "pin $net has [llength $extra] $bump_layer rectangles that are not straps, first at [microns [lindex $extra 0]]"
  }
  lappend counts "$net [dict size $found]"
}

# ------------------------------------------------------------------------------
# Shorts to the supply ports
# ------------------------------------------------------------------------------

# Every other pin, and the other supply, must keep clear of each port.
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set shape [rect $box]
      dict for {net shapes} $ports {
        if {$net eq $name} {
          continue
        }
        foreach key [dict keys $shapes] {
          lassign $key port_layer port
          if {$port_layer eq $layer && [touches $shape $port]} {
            fail "pin $name touches $net on $layer at [microns $shape]"
          }
        }
      }
    }
  }
}

# The obstruction is reported and not judged, because a cover obstruction
# over the pins of its own layer is how the kit's SRAM abstracts are drawn.
set obstructions {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq $bump_layer} {
    lappend obstructions [rect $box]
  }
}
set covered 0
dict for {net shapes} $ports {
  foreach key [dict keys $shapes] {
    lassign $key port_layer port
    if {$port_layer ne $bump_layer} {
      continue
    }
    foreach obstruction $obstructions {
      if {[touches $obstruction $port]} {
        incr covered
        break
      }
    }
  }
}

puts "pass  lef readback: [file tail $view], supply ports on $bump_layer equal to the straps ([join $counts {, }]), no other pin touches them, $covered under the $bump_layer obstruction"
