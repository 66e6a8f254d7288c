# ==============================================================================
# handoff_timing.tcl
# Timing reports and mode SDC of a final database
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)

read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

source [file dirname [info script]]/corner_libs.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_corner_libs $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree. The two
# clocks are asynchronous and their paths bounded by set_max_delay, so the
# missing common period (STA-1010) is expected.
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(HANDOFF_SDC_OUT)] && $::env(HANDOFF_SDC_OUT) ne ""} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
}
if {![info exists ::env(HANDOFF_REPORT)] || $::env(HANDOFF_REPORT) eq ""} {
  exit
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc worst_end {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc shown {slack} {
  if {$slack eq ""} {
    return "unconstrained"
  }
  return [format "%.1f" $slack]
}

set summary "$mode $corner"
foreach {check side} {setup max hold min} {
  set failing [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set slack [worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
  append summary [format "  %s %s ps, %d failing endpoints" $check [shown $slack] [llength $failing]]
}
puts "summary  $summary"
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

# Latency from each clock port to the register and macro clock pins, with
# the derates of the mode and the tile view's own insertion.
report_clock_latency -include_internal_latency

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Ports are grouped by bus. Clock and supply ports are left out, and ports
# held by case analysis report as unconstrained.
set clock_ports {}
foreach port [all_inputs] {
  lappend clock_ports [get_full_name $port]
}
foreach port [all_inputs -no_clocks] {
  set clock_ports [lsearch -all -inline -not -exact $clock_ports [get_full_name $port]]
}

set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] ni {input output}} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} bus
  dict lappend buses $bus $port
}

# For the worst setup and hold path of each bus, the input figure is the
# slack without clock uncertainty, and the output figure the arrival at the
# port. A path that is not a check between edges of one clock is listed with
# its reason, because no model arc stands for it. Each figure is taken at
# once, because the next search frees the path.
proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc port_figure {bus short check path} {
  if {$path eq ""} {
    return {}
  }
  set launch [get_property $path startpoint_clock]
  set launch [expr {$launch eq "NULL" ? "none" : [get_name $launch]}]
  if {$short eq "out"} {
    set port [get_ports [get_full_name [$path pin]]]
    set figure [dict get {setup latest hold earliest} $check]
    set transition [dict get {^ rise v fall} [$path end_transition]]
    if {$launch eq "none"} {
      return [list [list $bus [get_full_name $port] out $figure $transition $launch - - "not compared, launched by no clock"]]
    }
    set period [get_property [get_clocks $launch] period]
    set load [format %.2f [expr {[sta::port_ext_pin_cap $port [dict get {setup max hold min} $check]] * 1e15}]]
    return [list [list $bus [get_full_name $port] out $figure $transition $launch $period $load \
      [picoseconds [$path data_arrival_time]]]]
  }

  set start [[$path path] start_path]
  set port [get_full_name [$start pin]]
  set transition [dict get {^ rise v fall} [$start edge]]
  if {[$path is_path_delay] || ![$path is_check]} {
    return [list [list $bus $port in $check $transition $launch - - "not compared, bounded by set_max_delay"]]
  }
  set capture [$path target_clk]
  if {[get_name $capture] ne $launch || [sta::ClockEdge_transition [$path target_clk_edge]] ne "^"} {
    return [list [list $bus $port in $check $transition $launch - - "not compared, captured by [get_name $capture]"]]
  }

  set period [get_property $capture period]
  set data [$path data_arrival_time]
  set clock [$path target_clk_delay]
  set margin [$path margin]
  if {$check eq "setup"} {
    set figure [expr {$period * 1e-12 + $clock - $margin - $data}]
  } else {
    set figure [expr {$data - $clock - $margin}]
  }
  return [list [list $bus $port in $check $transition $launch $period [picoseconds [$start arrival]] [picoseconds $figure]]]
}

puts ""
puts "Port slack by bus, $mode mode at $corner (ps)"
puts [format "%-20s %-4s %5s %14s %14s" bus dir bits setup hold]
set ports_reported {}
set figures {}
foreach bus [lsort -dictionary [dict keys $buses]] {
  set ports [dict get $buses $bus]
  set direction [get_property [lindex $ports 0] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set short [expr {$direction eq "input" ? "in" : "out"}]
  set path [worst_end [find_timing_paths $side $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]]
  set setup [worst $path]
  lappend figures {*}[port_figure $bus $short setup $path]
  set path [worst_end [find_timing_paths $side $ports -path_delay min -group_path_count 1 -endpoint_path_count 1]]
  set hold [worst $path]
  lappend figures {*}[port_figure $bus $short hold $path]
  puts [format "%-20s %-4s %5d %14s %14s" $bus $short [llength $ports] [shown $setup] [shown $hold]]
  if {$setup ne "" || $hold ne ""} {
    lappend ports_reported $side $ports
  }
}

foreach {side ports} $ports_reported {
  report_checks $side $ports -path_delay min_max -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

if {![info exists ::env(HANDOFF_FIGURES)] || $::env(HANDOFF_FIGURES) eq ""} {
  exit
}

# ------------------------------------------------------------------------------
# Clock insertion figures
# ------------------------------------------------------------------------------

# The earliest and latest insertion of each clock edge, with the tile view's
# own insertion, are the flat figures of the timing models' clock tree
# paths. This step removes the derates from the session, so it comes last.
source [file dirname [info script]]/handoff_clock.tcl

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set insertion [clock_insertion $clocks [tree_path_views $::env(HANDOFF_LIBS)]]
foreach clock $clocks {
  set object [get_clocks $clock]
  set period [get_property $object period]
  foreach port [get_property $object sources] {
    foreach {side check} {max latest min earliest} {
      foreach edge {rise fall} {
        set figure [lindex [dict get $insertion $clock $side $edge derated] 0]
        lappend figures [list [get_full_name $port] [get_full_name $port] clock $check $edge $clock $period - \
          [format %.2f $figure]]
      }
    }
  }
}

set output [open $::env(HANDOFF_FIGURES) w]
puts $output [join $figures "\n"]
close $output
