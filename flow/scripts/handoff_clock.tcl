# ==============================================================================
# handoff_clock.tcl
# Clock insertion of the top, macro views included
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree path arcs of the macro views
# ------------------------------------------------------------------------------

# Reads the Liberty files of the macros and returns, for each cell, whether
# it is the timing model of a hardened block (is_macro_cell) and the scalar
# clock tree path values of its pins, as
#   cell {macro 0|1 pins {pin {min {rise ps fall ps} max {rise ps fall ps}}}}
proc tree_path_views {paths} {
  set views {}
  foreach path $paths {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set unit ""
    set cell ""
    set pin ""
    set side ""
    set edge ""
    foreach line $lines {
      if {[regexp {^\s*time_unit\s*:\s*"?([0-9a-z]+)"?\s*;} $line -> unit]} {
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        dict set views $cell [dict create macro 0 pins {}]
      } elseif {$cell ne "" && [regexp {^\s*is_macro_cell\s*:\s*true\s*;} $line]} {
        dict set views $cell macro 1
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        set side ""
      } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
        set side ""
      } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> side]} {
      } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge]} {
      } elseif {$side ne "" && [regexp {^\s*values\s*\(} $line]} {
        if {![regexp {^\s*values\s*\(\s*"\s*([-+0-9.eE]+)\s*"\s*\)\s*;} $line -> value]} {
          error "$path: the clock tree path of $cell/$pin is not a scalar"
        }
        if {$unit ne "1ps"} {
          error "$path: clock tree path of $cell/$pin in time unit '$unit', not 1ps"
        }
        dict set views $cell pins $pin $side $edge $value
      }
    }
  }
  return $views
}

# ------------------------------------------------------------------------------
# Arrivals at the clock pins
# ------------------------------------------------------------------------------

# Earliest and latest arrival of each clock edge at every register and macro
# clock pin, counted from the edge at the clock port, as
#   clock {pin {min {rise ps fall ps} max {rise ps fall ps}}}
proc clock_arrivals {clocks} {
  set arrivals {}
  set owners {}
  foreach clock $clocks {
    set object [get_clocks $clock]
    lassign [lmap time [$object waveform] {expr {$time * 1e12}}] rise_time fall_time
    foreach pin [all_registers -clock_pins -clock $object] {
      set name [get_full_name $pin]
      if {[dict exists $owners $name]} {
        error "$name is reached by [dict get $owners $name] and $clock"
      }
      dict set owners $name $clock
      foreach side {min max} {
        set rise [get_property $pin arrival_${side}_rise]
        set fall [get_property $pin arrival_${side}_fall]
        foreach value [list $rise $fall] {
          if {![string is double -strict $value] || abs($value) > 1e6} {
            error "$clock has no $side arrival at $name"
          }
        }
        # The arcs are positive unate, so a pin whose rising edge comes
        # after its falling one is on an inverted branch.
        if {$fall <= $rise} {
          error "$name takes an inverted $clock"
        }
        dict set arrivals $clock $name $side [dict create \
            rise [expr {$rise - $rise_time}] fall [expr {$fall - $fall_time}]]
      }
    }
    if {![dict exists $arrivals $clock]} {
      error "$clock reaches no register or macro clock pin"
    }
  }
  return $arrivals
}

# ------------------------------------------------------------------------------
# Insertion of each clock
# ------------------------------------------------------------------------------

# The earliest and latest insertion of each clock edge over its register and
# macro clock pins, as
#   clock {min|max {rise|fall {derated {ps pin} plain {ps pin}}}}
# A block's own insertion, from the clock tree path arcs of its view, is
# added at its clock pin. OpenSTA applies no derate to these arcs, so the
# arrivals are read with and without the derates of the session, and the
# block's insertion is scaled by their ratio at its pin, taking the derate
# of the tree that feeds it. The session is left without derates.
proc clock_insertion {clocks views} {
  set derated [clock_arrivals $clocks]
  unset_timing_derate
  set plain [clock_arrivals $clocks]

  set figures {}
  foreach clock $clocks {
    dict for {name sides} [dict get $derated $clock] {
      set pin [get_pins $name]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set port [get_property $pin lib_pin_name]
      set master [[ord::get_db] findMaster $cell]
      set own {}
      if {$master ne "NULL" && [$master isBlock]} {
        if {![dict exists $views $cell]} {
          error "no Liberty view of the block $cell was read"
        }
        if {[dict get $views $cell macro]} {
          if {![dict exists $views $cell pins $port]} {
            error "the view of $cell has no clock tree path at $port"
          }
          set own [dict get $views $cell pins $port]
        } elseif {[dict size [dict get $views $cell pins]]} {
          error "the view of $cell has clock tree paths but is not a macro cell"
        }
      }

      foreach side {min max} {
        foreach edge {rise fall} {
          set arrival [dict get $sides $side $edge]
          set unscaled [dict get $plain $clock $name $side $edge]
          set inside 0.0
          if {$own ne ""} {
            if {![dict exists $own $side $edge]} {
              error "the view of $cell has no $side clock tree path of $edge at $port"
            }
            set inside [dict get $own $side $edge]
          }
          set candidates [dict create \
              derated [expr {$arrival + $inside * $arrival / $unscaled}] \
              plain   [expr {$unscaled + $inside}]]
          dict for {kind value} $candidates {
            set key [list $clock $side $edge $kind]
            if {![dict exists $figures {*}$key] ||
                ($side eq "min" && $value < [lindex [dict get $figures {*}$key] 0]) ||
                ($side eq "max" && $value > [lindex [dict get $figures {*}$key] 0])} {
              dict set figures {*}$key [list $value $name]
            }
          }
        }
      }
    }
  }
  return $figures
}
