# ==============================================================================
# clock_balance.tcl
# Tap delays that centre the top on the tile registers
# ==============================================================================

# Delay buffers are added ahead of the head of each tap until its mean
# arrival lies midway in the tile registers' window, the tile pin's arrival
# plus the insertion range of the tile view. Arrivals are read without the
# OCV derates, so the late arrival of this session is the slow corner's and
# the early one the fast corner's.

set ::balance_buffer BUFx2_ASAP7_75t_L
set ::balance_count  0

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc balance_insertion {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 971 "$path has no $kind"
    }
    lappend found $value
  }
  return $found
}

proc balance_mean {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# Offsets of a tap from the middle of the tile registers, slow and fast
proc balance_offset {pins} {
  estimate_parasitics -placement
  lassign [balance_mean $pins] slow fast
  lassign [balance_mean $::balance_tile_pins] tile_slow tile_fast
  lassign $::balance_middle middle_slow middle_fast
  return [list [expr {$slow - $tile_slow - $middle_slow}] [expr {$fast - $tile_fast - $middle_fast}]]
}

proc balance_error {offset} {
  return [tcl::mathfunc::max {*}[lmap value $offset {expr {abs($value)}}]]
}

proc balance_delay {head} {
  set inst  [$::clock_block findInst $head]
  set input [$inst findITerm A]
  set net   [$input getNet]
  set name  "clock_delay_[incr ::balance_count]"
  set delay [odb::dbInst_create $::clock_block [[ord::get_db] findMaster $::balance_buffer] $name]
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  set output [odb::dbNet_create $::clock_block "${name}_net"]
  $output setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $output
  $input connect $output
}

proc balance_undo {head} {
  set input  [[$::clock_block findInst $head] findITerm A]
  set output [$input getNet]
  set delay  [[$output getFirstOutput] getInst]
  set net    [[$delay findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  $input connect $net
}

# Delay ahead of one head while the tap's worse corner comes nearer the
# middle. The first buffer measures the step, so most of the chain is added
# at once.
proc balance_tap {head pins} {
  set offset [balance_offset $pins]
  set count 0
  while {$count < 40} {
    balance_delay $head
    set next [balance_offset $pins]
    if {[balance_error $next] >= [balance_error $offset]} {
      balance_undo $head
      break
    }
    incr count
    set step [expr {[lindex $next 0] - [lindex $offset 0]}]
    set offset $next
    set more [expr {$step > 1.0 ? int(-[lindex $offset 0] / $step) - 1 : 0}]
    for {set index 0} {$index < $more} {incr index} {
      balance_delay $head
      incr count
    }
    if {$more > 0} {
      set offset [balance_offset $pins]
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Tile window
# ------------------------------------------------------------------------------

lassign [balance_insertion $::env(TILE_VIEWS)/hpg_tile_ss.lib] slow_early slow_late
lassign [balance_insertion $::env(TILE_VIEWS)/hpg_tile_ff.lib] fast_early fast_late
set ::balance_middle [list [expr {($slow_early + $slow_late) / 2.0}] [expr {($fast_early + $fast_late) / 2.0}]]
utl::info FLW 972 [format "clock balance: tile registers %.1f to %.1f ps after the pin at SS, %.1f to %.1f at FF" \
  $slow_early $slow_late $fast_early $fast_late]

set ::balance_tile_pins [get_pins -of_objects [get_cells -filter "ref_name == hpg_tile" *] -filter "name == clk"]
unset_timing_derate

# ------------------------------------------------------------------------------
# Tile pins against the register groups
# ------------------------------------------------------------------------------

# Taps can only be delayed. Where a register group already comes out later
# than the middle of the tile window, every tile pin is delayed alike first.
proc balance_late {} {
  set late -1e9
  foreach item $::clock_items {
    if {[dict get $item kind] ne "group"} continue
    set pins [lmap name [dict get $item sinks] {sta::find_pin $name}]
    set late [expr {max($late, [tcl::mathfunc::min {*}[balance_offset $pins]])}]
  }
  return $late
}

set tile_delays 0
while {[balance_late] > 0.0 && $tile_delays < 10} {
  foreach head $::clock_tile_heads {
    balance_delay $head
  }
  incr tile_delays
}
utl::info FLW 973 "clock balance: $tile_delays delay buffers ahead of each tile pin"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set counts [lmap item $::clock_items {
  balance_tap [dict get $item head] [lmap name [dict get $item sinks] {sta::find_pin $name}]
}]

foreach item $::clock_items count $counts {
  set pins [lmap name [dict get $item sinks] {sta::find_pin $name}]
  lassign [balance_offset $pins] slow fast
  utl::info FLW 974 [format "clock balance: %-5s %4d sinks, %2d delay buffers, %+6.1f ps at SS, %+6.1f ps at FF from the middle (%s)" \
    [dict get $item kind] [llength $pins] $count $slow $fast [lindex [dict get $item sinks] 0]]
  if {max(abs($slow), abs($fast)) > 25.0} {
    utl::warn FLW 975 "clock balance: [lindex [dict get $item sinks] 0] stays [format %.0f [balance_error [list $slow $fast]]] ps from the middle of the tile registers"
  }
}
