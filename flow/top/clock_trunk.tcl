# ==============================================================================
# clock_trunk.tcl
# Built clock trunks, tile spine and register taps
# ==============================================================================

# The trunks, the tile spine and the taps are placed here. The tree builder
# then only fills in the register groups below their tap nets.

set ::clock_block   [ord::get_db_block]
set ::clock_micron  [$::clock_block getDbUnitsPerMicron]
set ::clock_count   0
set ::clock_items   {}
set ::clock_leaves  {}
set ::clock_tile_heads {}
set ::clock_repeat  110.0

set trunk_buffer    BUFx16f_ASAP7_75t_L
set tap_buffer      BUFx12f_ASAP7_75t_L
set flop_buffer     BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc clock_buffer {role master x y input} {
  set name "clock_${role}_[incr ::clock_count]"
  set inst [odb::dbInst_create $::clock_block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::clock_micron)}] [expr {round($y * $::clock_micron)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::clock_block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers spaced evenly along a Manhattan path of waypoints, no more than
# clock_repeat apart, from the first waypoint up to the last one, which is
# left to the caller's driver. Returns the first buffer and the last net.
proc clock_path {role master input waypoints} {
  set legs {}
  set length 0.0
  lassign [lindex $waypoints 0] x y
  foreach point [lrange $waypoints 1 end] {
    lassign $point next_x next_y
    set leg [expr {abs($next_x - $x) + abs($next_y - $y)}]
    lappend legs [list $x $y $next_x $next_y $leg]
    set length [expr {$length + $leg}]
    set x $next_x
    set y $next_y
  }

  set count [expr {max(1, int(ceil($length / $::clock_repeat)))}]
  set net $input
  set first ""
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    lassign [lindex $waypoints 0] x y
    foreach leg $legs {
      lassign $leg start_x start_y end_x end_y leg_length
      if {$distance <= $leg_length} {
        set fraction [expr {$leg_length > 0 ? $distance / $leg_length : 0.0}]
        set x [expr {$start_x + ($end_x - $start_x) * $fraction}]
        set y [expr {$start_y + ($end_y - $start_y) * $fraction}]
        break
      }
      set distance [expr {$distance - $leg_length}]
    }
    set net [clock_buffer $role $master $x $y $net]
    if {$first eq ""} {
      set first "clock_${role}_$::clock_count"
    }
  }
  return [list $first $net]
}

# Output net and place of every buffer of one role
proc clock_nodes_of {role} {
  set nodes {}
  foreach inst [$::clock_block getInsts] {
    if {![string match "clock_${role}_*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend nodes [list [[$inst findITerm Y] getNet] \
      [expr {double($x) / $::clock_micron}] [expr {double($y) / $::clock_micron}]]
  }
  return $nodes
}

proc clock_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::clock_micron}] [expr {double($y) / $::clock_micron}]]
}

proc clock_nearest {nodes x y} {
  set best ""
  foreach node $nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $node]
    }
  }
  return [lindex $best 1]
}

# A tap: buffers from a tree node to the sinks. The first buffer stands at
# the node, so that the node sees one small load, and the balancing after
# the tree adds its delay ahead of that buffer. A tap without a driver of its
# own leaves its last net to the tree builder, which puts its root buffer in
# the middle of the sinks.
proc clock_tap {kind role node waypoints master iterms} {
  lassign $node net x y
  lassign [clock_path $role BUFx12f_ASAP7_75t_L $net [linsert $waypoints 0 [list $x $y]]] head output
  if {$master ne ""} {
    lassign [lindex $waypoints end] driver_x driver_y
    set output [clock_buffer $role $master $driver_x $driver_y $output]
  }
  set sinks {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
    lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend ::clock_items [dict create kind $kind head $head sinks $sinks]
  return $output
}

# Halves down to groups of three tiles. Each tile pin has a buffer of its
# own beside it, so that the group net sees small equal loads. Each half also
# drives a hub level with each of its groups, which feeds the taps nearby
# one level ahead of the tile pins and without loading their path.
proc clock_spine {master input pins} {
  set count [llength $pins]
  if {$count > 3} {
    set y [expr {([lindex $pins 0 2] + [lindex $pins end 2]) / 2.0}]
    set net [clock_buffer spine $master $::clock_spine_x $y $input]
    set half [expr {$count / 2}]
    foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
      if {$count <= 6} {
        clock_buffer hub $master $::clock_spine_x [lindex $part [expr {[llength $part] / 2}] 2] $net
        clock_spine $master $net $part
        continue
      }
      # The halves of the stack are 117 um from the middle. Routed, the two
      # wires took different layers and reached the halves 16 ps apart, so
      # each gets a repeater halfway.
      set part_y [expr {([lindex $part 0 2] + [lindex $part end 2]) / 2.0}]
      clock_spine $master [clock_buffer spine $master $::clock_spine_x [expr {($y + $part_y) / 2.0}] $net] $part
    }
    return
  }

  set y [lindex $pins [expr {$count / 2}] 2]
  set net [clock_buffer spine $master $::clock_spine_x $y $input]
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    $iterm disconnect
    $iterm connect [clock_buffer leaf $master [expr {$pin_x - 3.0}] $pin_y $net]
    lappend ::clock_tile_heads "clock_leaf_$::clock_count"
  }
}

# Groups of sinks by k-means on their places, seeded along the longer side
# of their bounding box
proc clock_clusters {iterms size} {
  if {[llength $iterms] == 0} {
    return {}
  }
  set count [expr {max(1, int(round([llength $iterms] / double($size))))}]
  set points [lmap iterm $iterms {list $iterm {*}[clock_location $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$wide ? 1 : 2}] $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $points [expr {(2 * $index + 1) * [llength $points] / (2 * $count)}]] 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance 1e12
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres [lmap group $members {
      if {[llength $group] == 0} continue
      list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}] \
           [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    }]
    set count [llength $centres]
  }
  return [lmap group $members {
    if {[llength $group] == 0} continue
    lmap point $group {lindex $point 0}
  }]
}

proc clock_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [clock_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ------------------------------------------------------------------------------
# Floorplan figures
# ------------------------------------------------------------------------------

set tiles {}
set srams {}
foreach inst [$::clock_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "hpg_tile"} {
    lappend tiles $inst
  } elseif {[string match fakeram7* $master]} {
    lappend srams $inst
  }
}
set array_east  [tcl::mathfunc::max {*}[lmap sram $srams {expr {[[$sram getBBox] xMax] / double($::clock_micron)}}]]
set array_north [tcl::mathfunc::max {*}[lmap sram $srams {expr {[[$sram getBBox] yMax] / double($::clock_micron)}}]]
set array_south [tcl::mathfunc::min {*}[lmap sram $srams {expr {[[$sram getBBox] yMin] / double($::clock_micron)}}]]
set stack_west  [tcl::mathfunc::min {*}[lmap tile $tiles {expr {[[$tile getBBox] xMin] / double($::clock_micron)}}]]
set stack_south [tcl::mathfunc::min {*}[lmap tile $tiles {expr {[[$tile getBBox] yMin] / double($::clock_micron)}}]]
set stack_north [tcl::mathfunc::max {*}[lmap tile $tiles {expr {[[$tile getBBox] yMax] / double($::clock_micron)}}]]

# Spine beside the tile pins, taps and the configuration trunk beside the
# SRAM array, both in the feed channel rows
set ::clock_spine_x [expr {$stack_west - 5.0}]
set feed_x          [expr {$array_east + 3.0}]

# ------------------------------------------------------------------------------
# Compute clock sinks
# ------------------------------------------------------------------------------

set clock_net [$::clock_block findNet clk]
set port_y    [expr {[[[lindex [$clock_net getBTerms] 0] getBBox] yMin] / double($::clock_micron)}]

set tile_pins {}
set sram_pins {}
set south     {}
set feed      {}
foreach iterm [$clock_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [clock_location $iterm] x y
  if {$master eq "hpg_tile"} {
    lappend tile_pins [list $iterm $x $y]
  } elseif {[string match fakeram* $master]} {
    lappend sram_pins $iterm
  } elseif {$y < $array_south} {
    lappend south $iterm
  } else {
    lappend feed $iterm
  }
}
set tile_pins [lsort -real -index 2 $tile_pins]

# ------------------------------------------------------------------------------
# Root and tile spine
# ------------------------------------------------------------------------------

# The trunk starts at the west end of the control region's rows level with
# the pin, runs east to the feed channel and north to the middle of the
# stack, where the spine splits in halves down to groups of three tiles, so
# that every tile pin sees the same buffers and wire.
set trunk_x 1e9
foreach row [$::clock_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $port_y * $::clock_micron && $port_y * $::clock_micron < [$box yMax]} {
    set trunk_x [expr {min($trunk_x, [$box xMin] / double($::clock_micron) + 1.0)}]
  }
}
set spine_y [expr {([lindex $tile_pins 0 2] + [lindex $tile_pins end 2]) / 2.0}]
set trunk [clock_path trunk $trunk_buffer $clock_net \
  [list [list $trunk_x $port_y] [list $::clock_spine_x $port_y] [list $::clock_spine_x $spine_y]]]
clock_spine $trunk_buffer [lindex $trunk 1] $tile_pins

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------

# Every tap hangs from a hub, behind the same trunk and spine wire as the
# tile pins, so that its offset from the tile registers is made of cells
# alone and holds at both corners, as the tile's own insertion does.
set hub_nodes [clock_nodes_of hub]

# The registers lie in the control region and all along the feed channel
# and the north band. They are split into compact groups, each with a small
# tree of its own that is centred alone, because one tree over the control
# region brought its dense east about 40 ps later than its sparse west, and
# branches beside the curve SRAM later still.

# A flop with no other within 30 um, the cluster diameter of the tree
# builder, would hang on a leaf with a long wire of its own (the
# refresh_trigger sampler at the north edge reached 74 ps of slew at TT), so
# it is tapped alone with a driver beside it.
set places [lmap iterm $feed {clock_location $iterm}]
set alone {}
set near  {}
foreach iterm $feed place $places {
  lassign $place x y
  set nearest 1e9
  foreach other $places {
    set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
    if {$distance > 0.0 && $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > 30.0} {
    lappend alone $iterm
  } else {
    lappend near $iterm
  }
}

set groups [concat [clock_clusters $south 160] [clock_clusters $near 100]]
foreach group $groups {
  lassign [clock_centre $group] centre_x centre_y
  set node [clock_nearest $hub_nodes $centre_x $centre_y]
  lappend ::clock_leaves [[clock_tap group group $node \
    [list [list [lindex $node 1] $centre_y] [list $centre_x $centre_y]] "" $group] getName]
}

foreach iterm $alone {
  lassign [clock_location $iterm] x y
  set node [clock_nearest $hub_nodes $x $y]
  clock_tap alone alone $node [list [list [lindex $node 1] $y] [list $x $y]] $flop_buffer [list $iterm]
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Each SRAM has a driver of its own beside its clock pin where rows face the
# pin (the control region for the curve SRAM, a north band for the top row
# of the array where the die extends over it) and otherwise in the feed
# channel level with the pin. The western columns are then reached over the
# SRAMs, where no buffer can stand.
set die_north [expr {[[$::clock_block getDieArea] yMax] / double($::clock_micron)}]
foreach iterm $sram_pins {
  lassign [clock_location $iterm] pin_x pin_y
  if {$pin_y < $array_south} {
    set driver_x [expr {$pin_x + 3.0}]
    set driver_y [expr {$pin_y - 2.0}]
  } elseif {$pin_y > $array_north - 5.0 && $array_north + 5.0 < $die_north} {
    set driver_x [expr {$pin_x + 2.5}]
    set driver_y [expr {$array_north + 3.0}]
  } else {
    set driver_x $feed_x
    set driver_y [expr {$pin_y - 2.0}]
  }
  set node [clock_nearest $hub_nodes $driver_x $driver_y]
  clock_tap sram sram $node \
    [list [list [lindex $node 1] $driver_y] [list $driver_x $driver_y]] $tap_buffer [list $iterm]
}

utl::info FLW 961 [format "clock trunk: %d tile pins, %d registers in the control region and %d further north in %d groups, %d tapped alone, %d SRAMs" \
  [llength $tile_pins] [llength $south] [llength $feed] [llength $groups] [llength $alone] [llength $sram_pins]]

# ------------------------------------------------------------------------------
# Configuration clock
# ------------------------------------------------------------------------------

# cfg_clk enters on the north edge and its registers lie in the control
# region, about 520 um south. Its trunk runs along the north band and down the
# feed channel with a buffer at least every 110 um, so that no clock pin sees
# the slow edge of a long unbuffered wire.
set config_net [$::clock_block findNet cfg_clk]
set config_x   [expr {[[[lindex [$config_net getBTerms] 0] getBBox] xMin] / double($::clock_micron)}]
set config_y   [expr {[[$::clock_block getDieArea] yMax] / double($::clock_micron) - 5.0}]

set config_south {}
set config_north {}
foreach iterm [$config_net getITerms] {
  lassign [clock_location $iterm] x y
  if {$y < $array_south} {
    lappend config_south $iterm
  } else {
    lappend config_north $iterm
  }
}
foreach iterm [concat $config_south $config_north] {
  $iterm disconnect
}

lassign [clock_centre $config_south] centre_x centre_y
set config_trunk [clock_path config $trunk_buffer $config_net \
  [list [list $config_x $config_y] [list $feed_x $config_y] [list $feed_x $centre_y] \
    [list $centre_x $centre_y]]]
set config_leaf [clock_buffer config $trunk_buffer $centre_x $centre_y [lindex $config_trunk 1]]
foreach iterm $config_south {
  $iterm connect $config_leaf
}
lappend ::clock_leaves [$config_leaf getName]

# The few sinks in the north, the scan lockup latch of chain 8, hang on the
# nearest trunk buffer.
set config_nodes [clock_nodes_of config]
foreach iterm $config_north {
  lassign [clock_location $iterm] x y
  $iterm connect [lindex [clock_nearest $config_nodes $x $y] 0]
}

utl::info FLW 962 [format "clock trunk: cfg_clk with %d trunk buffers, %d leaf and %d trunk sinks" \
  [llength $config_nodes] [llength $config_south] [llength $config_north]]
