# ==============================================================================
# handoff_views.tcl
# Top abstract, or early and late models of one corner
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
set origin "Written by %s in flow/scripts/handoff_views.tcl (make handoff-top)"

proc read_raw {raw} {
  set input [open $raw]
  set text [read $input]
  close $input
  file delete $raw
  return $text
}

# The generator's line goes above the tool's own header.
proc write_with_origin {path line text} {
  set output [open $path w]
  puts $output $line
  puts -nonewline $output $text
  close $output
}

read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Abstract, in a session of its own
# ------------------------------------------------------------------------------

# The supply pins are the M9 straps that take the bumps. The boundary pins
# that the grid leaves at the die edge are dropped, because the chip can
# reach them only by abutment. The database is not saved.
if {$corner eq "abstract"} {
  set view       $::env(HANDOFF_VIEW)
  set block      [ord::get_db_block]
  set bump_layer [[$block getTech] findLayer M9]
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $bump_layer} {
          continue
        }
        odb::dbBox_create $pin $bump_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {!$straps} {
      error "$net has no straps on [$bump_layer getName]"
    }
    puts "$net pin: $straps straps on [$bump_layer getName]"
  }

  write_abstract_lef -bloat_occupied_layers $view.raw
  write_with_origin $view "# [format $origin write_abstract_lef]" [read_raw $view.raw]
  exit
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

# With several corners loaded every view takes the slow corner's
# clock-to-output, so a session holds one.
source [file dirname [info script]]/corner_libs.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_corner_libs $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

read_sdc $::env(HANDOFF_SDC)

set raw $::env(HANDOFF_LATE).raw
write_timing_model -cell_name hpg_top $raw
set text [read_raw $raw]

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# write_timing_model gives VDD and VSS as plain input pins. Each such group,
# with any arc in it, is replaced by a pg_pin group on a voltage_map entry,
# VDD at the nominal voltage of the corner.
set map "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);"
if {![regsub -line {^( *nom_voltage *: *([0-9.]+) *;)$} $text $map text]} {
  error "the written model gives no nom_voltage"
}

foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern [format {\n( *)pin *\("?%s"?\) *\{} $net]
  if {![regexp -indices $pattern $text span indent]} {
    error "the written model has no pin $net"
  }
  set start [expr {[lindex $span 0] + 1}]
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {incr depth -1}
    }
    if {!$depth} {
      break
    }
  }
  if {$depth} {
    error "the written model ends inside pin $net"
  }
  set margin [string range $text {*}$indent]
  set group [join [list "${margin}pg_pin(\"$net\") \{" \
      "${margin}  voltage_name : $net;" "${margin}  pg_type : $type;" "${margin}\}"] "\n"]
  set text [string replace $text $start $index $group]
}

# The top has one supply domain, so every signal pin is related to VDD
# and VSS.
set supplied {}
set group ""
foreach line [split $text "\n"] {
  lappend supplied $line
  if {[regexp {^\s*(\w+)\s*\(.*\{\s*$} $line -> group]} {
    continue
  }
  if {$group eq "pin" && [regexp {^(\s*)direction\s*:} $line -> indent]} {
    lappend supplied "${indent}related_power_pin : VDD;" "${indent}related_ground_pin : VSS;"
  }
}
set text [join $supplied "\n"]

# ------------------------------------------------------------------------------
# Tables of the written model
# ------------------------------------------------------------------------------

# write_timing_model applies no set_timing_derate, its clock-to-output
# tables hold the latest arrival only, and its clock tree paths leave out
# the tiles' own insertion. Every table is therefore timed again below with
# the derates of the views SDC, at the index points that the tool chose.
set tables {}
set pin ""
set related ""
set type ""
set table ""
set index {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
    set index {}
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> list]} {
    set index [lmap value [split $list ","] {string trim $value}]
  } elseif {[regexp {^\s*values\(} $line]} {
    dict set tables [list $pin $type $table] [list $related $index]
  }
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    error "no path for find_timing_paths $args"
  }
  return [lindex $paths 0]
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

# Each input is launched at 0 ps by the edge of its related clock, with an
# ideal edge at the input and clock ports. Setup takes the late data path
# against the early capture clock, and hold the reverse.
set checks {}
dict for {key entry} $tables {
  lassign $key pin type table
  lassign $entry related
  switch -- $type {
    setup_rising - hold_rising {
      set_input_delay 0 -clock $related [get_ports $pin]
      lappend checks $key
    }
    rising_edge - falling_edge - min_clock_tree_path - max_clock_tree_path {}
    default {
      error "no characterisation for timing type $type of $pin"
    }
  }
}

set values {}
foreach key $checks {
  lassign $key pin type table
  set related [lindex [dict get $tables $key] 0]
  set transition [dict get {rise_constraint rise fall_constraint fall} $table]
  set side [expr {$type eq "setup_rising" ? "max" : "min"}]
  set path [worst_path -${transition}_from [get_ports $pin] -to [get_clocks $related] -path_delay $side]
  set data [$path data_arrival_time]
  set clock [$path target_clk_delay]
  set margin [$path margin]
  if {$side eq "max"} {
    set value [picoseconds [expr {$data + $margin - $clock}]]
  } else {
    set value [picoseconds [expr {$clock + $margin - $data}]]
  }
  dict set values late $key [list $value]
  dict set values early $key [list $value]
}

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------

# The late model takes the latest arrival and slew at each output, the early
# model the earliest, both from the edge at the clock port and with the wire
# to the port. All outputs are loaded with the same index point of their own
# tables in turn.
set outputs {}
dict for {key entry} $tables {
  lassign $key pin type table
  if {$type in {rising_edge falling_edge} && $table eq "cell_rise"} {
    lassign $entry related index
    if {[dict exists $outputs $pin]} {
      error "$pin has more than one clock-to-output arc"
    }
    dict set outputs $pin [list $type $related $index]
  }
}

set points [llength [lindex [dict values $outputs] 0 2]]
dict for {pin output} $outputs {
  if {[llength [lindex $output 2]] != $points} {
    error "$pin has [llength [lindex $output 2]] index points, not $points"
  }
}
for {set point 0} {$point < $points} {incr point} {
  dict for {pin output} $outputs {
    set_load [lindex $output 2 $point] [get_ports $pin]
  }

  # A load set after the parasitics were reduced is not seen by the delay
  # calculator, so the parasitics are read again at every index point.
  read_spef $::env(HANDOFF_SPEF)

  dict for {pin output} $outputs {
    lassign $output type related
    set clock [get_clocks $related]
    set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    set edge_time [picoseconds [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    foreach {model side} {late max early min} {
      foreach transition {rise fall} {
        set path [worst_path -${edge}_from $clock -${transition}_to [get_ports $pin] -path_delay $side -unconstrained]
        set delay [expr {[picoseconds [$path data_arrival_time]] - $edge_time}]
        set slew [get_property [get_ports $pin] slew_${side}_$transition]
        dict update values $model table_values {
          dict lappend table_values [list $pin $type cell_$transition] $delay
          dict lappend table_values [list $pin $type ${transition}_transition] $slew
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Clock tree paths
# ------------------------------------------------------------------------------

# The minimum is the earliest arrival at any register or macro clock pin,
# the maximum the latest, each from the edge at the clock port and with the
# tile view's own insertion at a tile clock pin. Both models carry the same
# values, because OpenSTA takes both arcs from the library that it links
# and a clock tree tool may read either model. This step removes the
# derates from the session, so it comes last.
source [file dirname [info script]]/handoff_clock.tcl

set sources {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    dict set sources [get_full_name $port] [get_name $clock]
  }
}
set trees {}
dict for {key entry} $tables {
  lassign $key pin type table
  if {$type in {min_clock_tree_path max_clock_tree_path}} {
    if {![dict exists $sources $pin]} {
      error "$pin has a clock tree path but no clock"
    }
    dict set trees $pin [dict get $sources $pin]
  }
}

set insertion [clock_insertion [lsort -unique [dict values $trees]] [tree_path_views $::env(HANDOFF_LIBS)]]
dict for {pin clock} $trees {
  foreach {type side} {min_clock_tree_path min max_clock_tree_path max} {
    foreach edge {rise fall} {
      set value [lindex [dict get $insertion $clock $side $edge derated] 0]
      foreach model {late early} {
        dict set values $model [list $pin $type cell_$edge] [list $value]
      }
    }
  }
}

# Every table must have a value at each index point.
dict for {key entry} $tables {
  lassign $key pin type table
  set expected [expr {max(1, [llength [lindex $entry 1]])}]
  foreach model {late early} {
    if {![dict exists $values $model $key] || [llength [dict get $values $model $key]] != $expected} {
      error "the $model model has no full $table table of $type at $pin"
    }
  }
}

# ------------------------------------------------------------------------------
# Early and late models
# ------------------------------------------------------------------------------

# Every values line is replaced. The output tables hold the wire to the
# port, so the output pins carry no capacitance, which a chip would
# otherwise add to the load a second time.
proc fill {text values} {
  set result {}
  set pin ""
  set direction ""
  set type ""
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    } elseif {$direction eq "output" && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
      set line "${indent}capacitance : 0.0000;"
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
    } elseif {[regexp {^(\s*)values\(} $line -> indent] && [dict exists $values [list $pin $type $table]]} {
      set numbers [lmap value [dict get $values [list $pin $type $table]] {format %.5f $value}]
      set line "${indent}values(\"[join $numbers ,]\");"
    }
    lappend result $line
  }
  return [join $result "\n"]
}

set library hpg_top_[string tolower $corner]
foreach {model path} [list late $::env(HANDOFF_LATE) early $::env(HANDOFF_EARLY)] {
  set model_text [fill $text [dict get $values $model]]
  if {![regsub {library \(hpg_top\)} $model_text "library (${library}_$model)" model_text]} {
    error "the written model has no library group"
  }
  set side [dict get {late latest early earliest} $model]
  set header [join [list \
      "/* [format $origin write_timing_model] */" \
      "/* Setup, hold, clock-to-output and clock tree path tables timed again in" \
      "   OpenSTA by the same script, with the functional derates and the $side" \
      "   arrival at each output */"] "\n"]
  write_with_origin $path $header $model_text
}
