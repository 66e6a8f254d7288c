# ==============================================================================
# views.tcl
# Tile abstract and timing tables of one corner
# ==============================================================================

proc cannot_run {text} {
  puts "FAIL  cannot run: $text"
  exit 2
}

foreach name {FLOW_HOME VIEW_CORNER VIEW_DB VIEW_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set corner $::env(VIEW_CORNER)
set work   $::env(VIEW_WORK)
set spef   [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
file mkdir $work

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

# With several corners loaded every view takes the slow corner's
# clock-to-output, so a session holds one.
set lib_corner [expr {$corner eq "abstract" ? "SS" : $corner}]
source [file dirname [info script]]/../scripts/corner_libs.tcl
read_corner_libs $lib_corner

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------

if {![file isfile $::env(VIEW_DB)]} {
  cannot_run "$::env(VIEW_DB) is missing"
}
read_db $::env(VIEW_DB)

# ------------------------------------------------------------------------------
# Abstract and constraints, in a session of their own
# ------------------------------------------------------------------------------

if {$corner eq "abstract"} {
  if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  }
  if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(HPG_ROOT)/constraints/hpg_tile_func.sdc
    write_sdc -no_timestamp $::env(VIEW_SDC)
  }
  exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A placed database without extraction gets estimates from placement.
if {$spef ne ""} {
  if {![file isfile $spef]} {
    cannot_run "$spef is missing"
  }
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# No driving cell on clk, because write_timing_model would fold it into
# every arc. Before the tree is built the port still drives the register
# clock pins, and the clock stays ideal.
read_sdc $::env(HPG_ROOT)/constraints/hpg_tile_views.sdc
set clock [get_clocks clk]
set clock_port [get_ports clk]
set tree_built 1
foreach load [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"] {
  if {[get_property $load is_register_clock]} {
    set tree_built 0
    break
  }
}
if {!$tree_built} {
  unset_propagated_clock $clock
}

set inputs {}
set outputs {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {[get_full_name $port] in {clk VDD VSS}} continue
  if {$direction eq "input"} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  }
}

# ------------------------------------------------------------------------------
# Table axes
# ------------------------------------------------------------------------------

# The axes span what the top presents at the tile pins with margin. At run
# 09 the top gave data slews of 0.2 to 268 ps (tile 0's cascade inputs at
# SS), clock slews of 9 to 15 ps and output loads of 0.06 to 1.6 fF.
set clock_slews  {4 8 16 32 64}
set data_slews   {2 5 10 20 40 80 160 320}
set output_loads {0.05 0.2 0.5 1 2 4 8 16 32}
set base_slew    16

# Derate of the tile's own paths in the setup and hold tables, as the top's
# SDC sets it. The top derates the clock-to-output arcs itself.
set ocv 0.05

set handle [open $work/axes.tsv w]
puts $handle "clock_slew\t[join $clock_slews ,]"
puts $handle "data_slew\t[join $data_slews ,]"
puts $handle "output_load\t[join $output_loads ,]"
close $handle

# ------------------------------------------------------------------------------
# Cell, pins and clock insertion
# ------------------------------------------------------------------------------

# The model gives the cell, its pin capacitance and the clock tree path
# arcs. Its own scalar checks and load-only delay tables are replaced.
set_input_transition $base_slew $clock_port
write_timing_model -library_name hpg_tile -cell_name hpg_tile $work/base.lib

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Arrival at a port from each launching clock edge, relative to that edge
proc edge_arrivals {pin transition side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {![dict exists $found $edge] || ($side eq "max" ? $time > [dict get $found $edge] : $time < [dict get $found $edge])} {
      dict set found $edge $time
    }
  }
  $paths finish
  return $found
}

set handle [open $work/outputs.tsv w]
puts $handle "clock_slew\tload\tport\tedge\tmax_rise\tmax_fall\tmin_rise\tmin_fall\tslew_rise\tslew_fall"
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach load $output_loads {
    set_load $load $outputs
    sta::worst_slack_cmd max
    foreach port $outputs {
      set pin [sta::get_port_pin $port]
      set values {}
      foreach side {max min} {
        foreach transition {rise fall} {
          dict for {edge time} [edge_arrivals $pin $transition $side] {
            dict set values $edge $side$transition [picoseconds $time]
          }
        }
      }
      dict for {edge times} $values {
        set row [list $clock_slew $load [get_full_name $port] $edge]
        foreach key {maxrise maxfall minrise minfall} {
          lappend row [expr {[dict exists $times $key] ? [dict get $times $key] : "-"}]
        }
        lappend row [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
        puts $handle [join $row \t]
      }
    }
  }
}
close $handle
set_load 0 $outputs

# ------------------------------------------------------------------------------
# Setup and hold at the inputs
# ------------------------------------------------------------------------------

# With an input delay of 0, the setup margin of a pin is the period less its
# setup slack, and the hold margin is its hold slack negated. Each input is
# the start of its own paths, so its slack is that of its worst check.
set_timing_derate -early [expr {1.0 - $ocv}] -cell_delay -net_delay
set_timing_derate -late  [expr {1.0 + $ocv}] -cell_delay -net_delay
set_input_delay 0 -clock $clock $inputs
set period [get_property $clock period]

set handle [open $work/inputs.tsv w]
puts $handle "clock_slew\tslew\tport\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach slew $data_slews {
    set_input_transition $slew $inputs
    sta::worst_slack_cmd max
    foreach port $inputs {
      set pin [sta::get_port_pin $port]
      set row [list $clock_slew $slew [get_full_name $port]]
      foreach side {max min} {
        foreach transition {rise fall} {
          set slack [get_property $pin slack_${side}_$transition]
          if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
            lappend row -
          } elseif {$side eq "max"} {
            lappend row [expr {$period - $slack}]
          } else {
            lappend row [expr {-$slack}]
          }
        }
      }
      puts $handle [join $row \t]
    }
  }
}
close $handle

puts "views: $corner tables of [llength $inputs] inputs and [llength $outputs] outputs in $work"
