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

# Related supplies
# Every pin group must name a related power and a related ground pin, in
# the group or in its bus group, and each must be a pg_pin of that kind.
# Groups are tracked by their braces.
set stack {}
set pg_types {}
set unrelated {}
set relations {}
set signals 0
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> group name]} {
    lappend stack [dict create group $group name $name attributes {}]
    continue
  }
  if {[regexp {^\s*\}\s*$} $line]} {
    if {![llength $stack]} {
      fail "$view closes a group that is not open at line $number"
    }
    set frame [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    switch -- [dict get $frame group] {
      pg_pin {
        if {![dict exists $frame attributes pg_type]} {
          fail "pg_pin [dict get $frame name] in $view has no pg_type"
        }
        dict set pg_types [dict get $frame name] [dict get $frame attributes pg_type]
      }
      pin {
        incr signals
        set inherited [expr {[llength $stack] ? [dict get [lindex $stack end] attributes] : {}}]
        foreach {attribute kind} {related_power_pin power related_ground_pin ground} {
          if {[dict exists $frame attributes $attribute]} {
            set supply [dict get $frame attributes $attribute]
          } elseif {[dict exists $inherited $attribute] && [dict get [lindex $stack end] group] eq "bus"} {
            set supply [dict get $inherited $attribute]
          } else {
            dict lappend unrelated [dict get $frame name] $attribute
            continue
          }
          lappend relations [list [dict get $frame name] $attribute $supply $kind]
        }
      }
    }
    continue
  }
  if {[llength $stack] && [regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$} $line -> attribute value]} {
    set frame [lindex $stack end]
    dict set frame attributes $attribute $value
    lset stack end $frame
  }
}
if {[llength $stack]} {
  fail "$view ends inside [llength $stack] open groups"
}
if {!$signals} {
  fail "$view holds no signal pin"
}
if {[dict size $unrelated]} {
  fail "[dict size $unrelated] signal pins of $view lack a supply: [lrange $unrelated 0 9]"
}
set misnamed {}
foreach entry $relations {
  lassign $entry pin attribute supply kind
  if {![dict exists $pg_types $supply]} {
    lappend misnamed "$pin $attribute $supply, not a pg_pin"
  } elseif {![string match *_$kind [dict get $pg_types $supply]]} {
    lappend misnamed "$pin $attribute $supply, a pg_pin of [dict get $pg_types $supply]"
  }
}
if {[llength $misnamed]} {
  fail "[llength $misnamed] supply relations of $view are wrong: [lrange $misnamed 0 4]"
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

puts "pass  liberty readback: [file tail $view], [dict size $expected] ports as in [file tail $netlist], pg_pin [join $voltages {, }], $signals signal pins related to both, read by OpenSTA and Yosys"
