# ==============================================================================
# scan_hold.tcl
# Hold delay on the scan input nets
# ==============================================================================

# Each scan_in port counts from the mean clock arrival at 0 ps minimum delay,
# while tile 0 (chains 0 to 7) or the first top flop (chains 8 and 9)
# captures behind the late-derated tree, so delay cells go on the port net
# in the south band until the hold slack clears the target at both corners.
# The target is the 25 ps margin of the specification plus 40 ps, because
# the estimated wire parasitics overstate the delay of these port nets: in
# run top_09 the scan_in[8] path read 20.7 ps here and 21.0 ps at global
# route, and -19.9 ps in sign-off at FF.
set scan_hold_target 65.0
set scan_hold_cell   HB2xp67_ASAP7_75t_R
set scan_hold_most   12

set scan_block  [ord::get_db_block]
set scan_micron [$scan_block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Worst slack of the paths from a port at each corner, min or max
proc scan_port_slack {port side} {
  set found {}
  foreach scene [get_scenes] {
    set worst 1e9
    foreach path [find_timing_paths -from $port -path_delay $side -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend found $worst
  }
  return $found
}

proc scan_format {slacks} {
  return [join [lmap scene [get_scenes] slack $slacks {format "%s %.1f ps" $scene $slack}] ", "]
}

# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------

# The cells go directly ahead of the capturing pin and beside it, so that
# the port buffer, not a weak delay cell, drives the wire across the south
# band. They are stacked a row apart below tile 0's pin, or above the entry
# buffer of chains 8 and 9, and detailed placement legalizes them.
for {set chain 0} {$chain < 10} {incr chain} {
  set port [get_ports "scan_in\[$chain\]"]
  if {$chain < 8} {
    set load "g_tile\[0\].u_tile/scan_in\[$chain\]"
    set step -0.27
  } else {
    set load "scan_entry_$chain/A"
    set step 0.27
  }
  if {[sta::find_pin $load] eq "NULL"} {
    utl::error FLW 981 "scan_hold: no pin $load"
  }

  set box [[sta::sta_to_db_pin [sta::find_pin $load]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_micron}]
  set edge [expr {$step < 0 ? [$box yMin] : [$box yMax]}]
  set y [expr {$edge / double($scan_micron)}]

  set before [scan_port_slack $port min]
  set slacks $before
  set count 0
  while {[tcl::mathfunc::min {*}$slacks] < $scan_hold_target && $count < $scan_hold_most} {
    incr count
    set name "scan_hold_${chain}_${count}_"
    insert_buffer -buffer_cell $scan_hold_cell -load_pins [get_pins $load] \
      -location [list $x [expr {$y + $step * (1 + $count)}]] \
      -buffer_name $name -net_name "${name}y"
    estimate_parasitics -placement
    set slacks [scan_port_slack $port min]
  }
  if {[tcl::mathfunc::min {*}$slacks] < $scan_hold_target} {
    utl::error FLW 982 "scan_hold: scan_in\[$chain\] still at [scan_format $slacks] after $count cells"
  }
  set setup [scan_port_slack $port max]
  if {[tcl::mathfunc::min {*}$setup] < 0.0} {
    utl::error FLW 983 "scan_hold: scan_in\[$chain\] fails setup at [scan_format $setup]"
  }
  utl::info FLW 984 "scan_hold: scan_in\[$chain\] $count cells, hold [scan_format $before] before, [scan_format $slacks] after, setup [scan_format $setup]"
}

# insert_buffer leaves the new cells' supply pins open, and the flow does not
# connect supplies again after the tree. The estimate is made again, since
# repair stops on a parasitics state older than the netlist (EST-0104).
global_connect
estimate_parasitics -placement

# Timing repair must neither size nor remove these cells. insert_buffer
# appends a number to each name.
set_dont_touch [get_cells -quiet scan_hold_*]
