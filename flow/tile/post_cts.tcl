# ==============================================================================
# post_cts.tcl
# Tile timing repair against the built tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Cascade output branch
# ------------------------------------------------------------------------------

# Only the stock tree needs it, because the trunk tree reaches every flop as
# early as this branch does.
if {![env_var_equals TILE_CLOCK trunk]} {
  source $::env(HPG_ROOT)/flow/tile/cascade_clock.tcl
  detailed_placement
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# SDC_FILE is no longer set at this stage, so the flow SDC comes under its
# own name. With the tree built, at_mean_arrival gives every port budget a
# reference pin at the mean register arrival of each corner.
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)

estimate_parasitics -placement
report_clock_latency -clock clk -scene slow
report_clock_latency -clock clk -scene fast
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The platform bars every xp cell, the hold buffers (HB) among them. Without
# them hold repair of the -50 ps cascade inputs runs out of buffers.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]

# On the trunk tree the cascade inputs must gain about 60 ps at FF within the
# 578 ps input budget at SS. The repair's hold cell (HB4xp67 in RVT) is nearly
# three times slower at SS there and leaves the paths short, so they are
# delayed first with SLVT hold cells, about 2.4 times slower, one at a time
# while the setup margin holds. Endpoints that the repair leaves under the hold
# margin get the same treatment afterwards.
set delay_sizes {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

proc delay_endpoints {pins sizes} {
  set cells [get_lib_cells $sizes]
  unset_dont_use $cells
  set added 0
  foreach pin $pins {
    foreach cell [lreverse $sizes] {
      while {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
          -buffer_name hold_delay -net_name hold_delay_net]
        if {[get_property $pin slack_max] < $::env(SETUP_SLACK_MARGIN)} {
          remove_buffers $buffer
          break
        }
        incr added
      }
    }
  }
  set_dont_use $cells
  utl::info FLW 952 "post_cts: $added SLVT hold cells on [llength $pins] endpoints"
}

# Delay cells in line ahead of an endpoint, nearest first
proc delay_chain {pin} {
  set chain {}
  set load $pin
  while {1} {
    set net [get_nets -of_objects $load]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
    if {$driver eq "" || ![string match hold_delay* [get_full_name $driver]]} break
    lappend chain $driver
    set load [get_pins -of_objects $driver -filter "direction==input"]
  }
  return $chain
}

# Setup slack read during insertion was up to 10 ps better than after
# legalization and a fresh estimate. Where an endpoint ends under the setup
# margin, its largest delay cell is stepped down a size until the margin holds.
proc trim_delays {pins sizes} {
  set trimmed 0
  foreach pin $pins {
    while {[get_property $pin slack_max] < $::env(SETUP_SLACK_MARGIN)} {
      set largest ""
      set largest_size 0
      foreach driver [delay_chain $pin] {
        set size [lsearch $sizes [get_property [get_lib_cells -of_objects $driver] name]]
        if {$size > $largest_size} {
          set largest $driver
          set largest_size $size
        }
      }
      if {$largest eq ""} break
      set inst [sta::sta_to_db_inst $largest]
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$largest_size - 1}]]]
      incr trimmed
    }
  }
  utl::info FLW 953 "post_cts: $trimmed hold cells stepped down for setup"
}

# Cells go in largest first and each step is about 7 ps at FF, so a cascade
# input can end well above the hold margin with little setup. While setup is
# the smaller of its two slacks, the input takes the step down a size that
# gains the most setup and keeps TILE_CASCADE_HOLD_MARGIN.
proc ease_delays {pins sizes} {
  set eased 0
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    while {$setup < [get_property $pin slack_min]} {
      set best ""
      foreach driver [delay_chain $pin] {
        set inst   [sta::sta_to_db_inst $driver]
        set master [$inst getMaster]
        set size   [lsearch $sizes [$master getName]]
        if {$size < 1} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size - 1}]]]
        set hold_after  [get_property $pin slack_min]
        set setup_after [get_property $pin slack_max]
        $inst swapMaster $master
        if {$hold_after >= $::env(TILE_CASCADE_HOLD_MARGIN) && $setup_after > $setup} {
          set best  [list $inst [expr {$size - 1}]]
          set setup $setup_after
        }
      }
      if {$best eq ""} break
      lassign $best inst size
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
      incr eased
    }
  }
  utl::info FLW 956 "post_cts: $eased cascade delay cells stepped down for setup"
}

# Scan enable nets of up to 99 loads were estimated at 130 ps of slew and
# extracted at 330 ps, over the 320 ps limit, once their buffers stayed LVT.
# The trunk variant splits every net of the scan enable tree above
# TILE_MAX_FANOUT loads, by position, under buffers of the driver's own cell.
if {[env_var_exists_and_non_empty TILE_MAX_FANOUT]} {
  set limit $::env(TILE_MAX_FANOUT)
  set nets [get_nets scan_en]
  set split 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
    if {[llength $loads] <= $limit} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set master [expr {$driver eq "" ? "BUFx12f_ASAP7_75t_L" : [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]}]
    set keyed {}
    foreach load $loads {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      lappend keyed [list [lindex [$inst getLocation] 0] $load]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend sorted [lindex $entry 1]
    }
    set groups [expr {int(ceil(double([llength $sorted]) / $limit))}]
    set size [expr {int(ceil(double([llength $sorted]) / $groups))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      insert_buffer -buffer_cell $master -load_pins [lrange $sorted $first [expr {$first + $size - 1}]] \
        -buffer_name scan_enable_split -net_name scan_enable_split_net
      incr split
    }
  }
  utl::info FLW 954 "post_cts: $split buffers split the scan enable tree"
}

set delayed {}
if {[env_var_equals TILE_CLOCK trunk]} {
  set delayed [get_pins u_cascade.south_*/D]
  delay_endpoints $delayed $delay_sizes
}

repair_timing_helper

if {[env_var_equals TILE_CLOCK trunk]} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 200] {
    lappend short [get_property $path endpoint]
  }
  delay_endpoints $short $delay_sizes
  set delayed [concat $delayed $short]
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
if {[llength $delayed]} {
  trim_delays $delayed $delay_sizes
}

# ------------------------------------------------------------------------------
# Cascade input delays
# ------------------------------------------------------------------------------

# In run tile_09 the repair after global routing read the cascade inputs under
# the setup margin at SS, removed nine of their SLVT delay cells and put RVT
# hold buffers back. Hold at FF then ended at 14.1 ps on casc_in_data[45],
# which had 29.8 ps after this stage, while its setup rose to 41.9 ps. The
# chains are therefore eased here and marked dont_touch until post_grt.tcl
# releases them.
if {[env_var_equals TILE_CLOCK trunk]} {
  ease_delays [get_pins u_cascade.south_*/D] $delay_sizes
  set kept {}
  foreach pin [get_pins u_cascade.south_*/D] {
    set kept [concat $kept [delay_chain $pin]]
  }
  set_dont_touch $kept
  utl::info FLW 955 "post_cts: [llength $kept] cascade delay cells kept from later repair"
}

report_tns
report_worst_slack -max
report_worst_slack -min
