# ==============================================================================
# handoff_compare.tcl
# Top timing models against flat port timing
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
set bound  $::env(HANDOFF_BOUND)

proc fail {text} {
  puts "FAIL  model comparison: $text"
  exit 1
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells give the driving cell of the functional constraints.
# Warning 1212 is the kit's own, as in the flow's suppressions.
source [file dirname [info script]]/corner_libs.tcl
suppress_msg 1212
read_corner_libs $corner
foreach {side view} [list max $::env(HANDOFF_LATE) min $::env(HANDOFF_EARLY)] {
  if {[catch {read_liberty -$side $view} message]} {
    fail "cannot read $view: $message"
  }
}

# ------------------------------------------------------------------------------
# Chip with one instance of the top
# ------------------------------------------------------------------------------

set cells [get_lib_cells -quiet */hpg_top]
if {[llength $cells] != 2} {
  fail "the two models hold [llength $cells] cells hpg_top"
}
set cell [lindex $cells 0]

set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_property $pin name]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set top [expr {[dict exists $widths $bus] ? max([dict get $widths $bus], $bit) : $bit}]
    dict set widths $bus $top
    dict set directions $bus $direction
  } elseif {![dict exists $directions $name]} {
    dict set directions $name $direction
  }
}

set declarations {}
set connections {}
dict for {name direction} $directions {
  set range [expr {[dict exists $widths $name] ? "\[[dict get $widths $name]:0\] " : ""}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set chip $::env(HANDOFF_WORK)/chip_$corner.v
set output [open $chip w]
puts $output "module chip ([join [dict keys $directions] {, }]);"
puts $output [join $declarations "\n"]
puts $output "  hpg_top u_top (\n[join $connections ",\n"]\n  );"
puts $output "endmodule"
close $output

read_verilog $chip
link_design chip

# ------------------------------------------------------------------------------
# Constraints of the chip
# ------------------------------------------------------------------------------

# Clocks, driving cell and loads are those of the flat session, and the
# input delays are the flat arrivals at each port before its driving cell.
# Clock uncertainty is left out on both sides. The clock insertion figures
# need no constraint.
set figures {}
set input [open $::env(HANDOFF_FIGURES)]
foreach line [split [read $input] "\n"] {
  if {[string trim $line] ne ""} {
    lappend figures $line
  }
}
close $input
if {![llength $figures]} {
  fail "$::env(HANDOFF_FIGURES) holds no figures"
}

foreach figure $figures {
  lassign $figure bus port direction check transition clock period value flat
  if {$period ne "-" && [llength [get_clocks -quiet $clock]] == 0} {
    create_clock -name $clock -period $period [get_ports $clock]
  }
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

foreach figure $figures {
  lassign $figure bus port direction check transition clock period value flat
  if {$period eq "-" || $direction eq "clock"} {
    continue
  }
  switch -- $check {
    setup    {set_input_delay -max $value -clock $clock [get_ports $port]}
    hold     {set_input_delay -min $value -clock $clock [get_ports $port]}
    latest   -
    earliest {set_load $value [get_ports $port]}
  }
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Each difference is the slack with the models less the flat slack, so a
# positive value is optimistic.
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    fail "no path for find_timing_paths $args"
  }
  return [lindex $paths 0]
}

# Earliest and latest insertion of each edge of a clock, as the chip reads
# them from the models through the port and its driving cell
proc chip_insertion {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 3
  set report [sta::redirect_string_end]
  set insertion {}
  set edge ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> min max]} {
      dict set insertion $edge [dict create earliest $min latest $max]
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $insertion $edge]} {
      fail "report_clock_latency gives no $edge insertion of $clock"
    }
  }
  return $insertion
}

puts [format "%-16s %-16s %-9s %-5s %9s %9s %9s" bus port figure edge flat model difference]
set misses 0
set compared 0
set skipped 0
set largest 0.0
foreach figure $figures {
  lassign $figure bus port direction check transition clock period value flat
  if {$period eq "-"} {
    puts [format "%-16s %-16s %-9s %-5s %s" $bus $port $check $transition $flat]
    incr skipped
    continue
  }

  set side [dict get {setup max hold min latest max earliest min} $check]
  if {$direction eq "clock"} {
    set model [dict get [chip_insertion $clock] $transition $check]
    set difference [expr {$check eq "latest" ? $flat - $model : $model - $flat}]
  } elseif {$direction eq "in"} {
    set path [worst_path -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
    set data [$path data_arrival_time]
    set latency [$path target_clk_delay]
    set margin [$path margin]
    if {$check eq "setup"} {
      set model [expr {($period * 1e-12 + $latency - $margin - $data) * 1e12}]
    } else {
      set model [expr {($data - $latency - $margin) * 1e12}]
    }
    set difference [expr {$model - $flat}]
  } else {
    set path [worst_path -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay $side -unconstrained]
    set model [expr {[$path data_arrival_time] * 1e12}]
    set difference [expr {$check eq "latest" ? $flat - $model : $model - $flat}]
  }

  set verdict ""
  if {abs($difference) > $bound} {
    set verdict "  beyond $bound ps"
    incr misses
  }
  set largest [expr {max($largest, abs($difference))}]
  incr compared
  puts [format "%-16s %-16s %-9s %-5s %9.2f %9.2f %+9.2f%s" $bus $port $check $transition $flat $model $difference $verdict]
}

set summary "[file tail $::env(HANDOFF_LATE)] and [file tail $::env(HANDOFF_EARLY)], $compared figures, largest difference [format %.2f $largest] ps, bound $bound ps, $skipped not compared"
if {$misses} {
  fail "$misses of $summary"
}
puts "pass  model comparison: $summary"
