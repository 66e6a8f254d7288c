# ==============================================================================
# handoff_readback.tcl
# Liberty view of the top against its netlist ports
# ==============================================================================

set view      $::env(HANDOFF_LIB)
set netlist   $::env(HANDOFF_NETLIST)
set blackbox  $::env(HANDOFF_BLACKBOX)
set cell_name hpg_top
set supplies  {VDD power VSS ground}

proc fail {text} {
  puts "FAIL  liberty readback: $text"
  exit 1
}

# Port bits of one module of a Verilog file, as {name direction}
proc verilog_ports {path module} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -indices "module\\s+$module\\M" $text span]} {
    fail "$path holds no module $module"
  }
  set start [lindex $span 0]
  set end [string first "endmodule" $text $start]
  set ports {}
  foreach line [split [string range $text $start $end] "\n"] {
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} \
          $line -> direction msb lsb name]} {
      continue
    }
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      dict set ports "$name\[$index\]" $direction
    }
  }
  return $ports
}

# Both port lists must match, name and direction, bit by bit.
proc compare {label found expected} {
  set missing {}
  set wrong {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend wrong "$name ([dict get $found $name], netlist $direction)"
    }
  }
  set extra {}
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  foreach {what names} [list missing $missing "with another direction" $wrong extra $extra] {
    if {[llength $names]} {
      fail "$label: [llength $names] ports $what: [lrange $names 0 9]"
    }
  }
}

# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

set expected [verilog_ports $netlist $cell_name]
foreach supply [dict keys $supplies] {
  dict unset expected $supply
}
if {![dict size $expected]} {
  fail "$netlist declares no ports"
}

# ------------------------------------------------------------------------------
# OpenSTA
# ------------------------------------------------------------------------------

if {[catch {read_liberty $view} message]} {
  fail "OpenSTA cannot read $view: $message"
}
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
  fail "OpenSTA finds [llength $cells] cells $cell_name in $view"
}

# Supply pins
set handle [open $view]
set text [read $handle]
close $handle
set voltages {}
dict for {supply type} $supplies {
  set port [$cells find_liberty_port $supply]
  if {$port eq "NULL"} {
    fail "$view has no pg_pin $supply"
  }
  set direction [sta::liberty_port_direction $port]
  if {![$port is_pwr_gnd]} {
    fail "$supply in $view is a plain $direction pin, not a pg_pin"
  }
  if {$direction ne $type} {
    fail "pg_pin $supply in $view is of type $direction, not $type"
  }
  if {![regexp [format {pg_pin *\("?%s"?\) *\{[^\}]*voltage_name *: *"?(\w+)} $supply] $text -> name]} {
    fail "pg_pin $supply in $view has no voltage_name"
  }
  if {![regexp [format {voltage_map *\( *"?%s"? *, *([0-9.]+) *\)} $name] $text -> voltage]} {
    fail "$view has no voltage_map for $name"
  }
  lappend voltages "$supply $voltage V"
}

# Bus ports are listed with their bits, and only the bits are compared.
set pins [get_lib_pins -of_objects $cells]
set buses {}
foreach pin $pins {
  if {[regexp {^(.*)\[[0-9]+\]$} [get_property $pin name] -> bus]} {
    dict set buses $bus 1
  }
}
set found {}
foreach pin $pins {
  set name [get_property $pin name]
  if {[dict exists $buses $name]} {
    continue
  }
  dict set found $name [get_property $pin direction]
}
compare "OpenSTA, $view" $found $expected

# ------------------------------------------------------------------------------
# Yosys
# ------------------------------------------------------------------------------

# The calling target writes the blackbox from Yosys's read_liberty -lib.
set found [verilog_ports $blackbox $cell_name]
compare "Yosys, $view" $found $expected

puts "pass  liberty readback: [file tail $view], [dict size $expected] ports as in [file tail $netlist], pg_pin [join $voltages {, }], read by OpenSTA and Yosys"
