# ==============================================================================
# port_registers.tcl
# Hold port registers at their pins
# ==============================================================================

# Runs before global placement. Each register that takes a port straight in, or
# drives one through buffers, is put next to its pin and fixed, so that the
# placer builds the rest around it. The cascade registers sit in the first two
# rows inside the north and south edges, E0 along the west edge and E8 along
# the east. They are released for legalization after global placement.

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set row    270
set site   54
set inset  [expr {2 * $site + 1000}]
set ::port_registers {}

# Registers with a synchronous reset take their input through a gate or two.
proc register_inputs {net {depth 2}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {$depth > 0 && ![string match ICG* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[register_inputs [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc register_output {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return $driver }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Place and fix
# ------------------------------------------------------------------------------

set index 0
foreach bterm [lsort -command {apply {{a b} {
    string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {![regexp {^(casc_in_|casc_out_|elem_|drive_|rst_n)} $name]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]

  if {[$bterm getIoType] eq "INPUT"} {
    set registers [register_inputs $net]
  } else {
    set registers [register_output $net]
  }

  set slot 0
  foreach inst $registers {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set width [[$inst getMaster] getWidth]
    set lane  [expr {($index + $slot) % 2}]
    switch -glob $name {
      casc_in_* {
        set x [expr {$pin_x - $width / 2}]
        set y [expr {[$core yMin] + $lane * $row}]
      }
      casc_out_* {
        set x [expr {$pin_x - $width / 2}]
        set y [expr {[$core yMax] - (1 + $lane) * $row}]
      }
      elem_* - rst_n {
        set x [expr {[$core xMin] + $inset + $slot * ($width + $site)}]
        set y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row * $row}]
      }
      drive_* {
        set x [expr {[$core xMax] - $inset - $width - $slot * ($width + $site)}]
        set y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row * $row}]
      }
    }
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::port_registers $inst
    incr slot
  }
  incr index
}

utl::info FLW 921 "port_registers: [llength $::port_registers] registers held at their pins"
