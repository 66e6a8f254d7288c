# ==============================================================================
# clock_tree.tcl
# Tile clock tree of root, trunks, gates and leaves
# ==============================================================================

# Every flop sits three cells below the clock pin: the root, a trunk buffer and
# either its clock gate or an ungated leaf buffer. Gates drive their flops with
# no buffer below them. TILE_GATE_SIZES pairs a largest load with a gate cell,
# smallest first. A gate with more flops than the last load is cloned, its
# flops are shared out by location, and each gate takes the first cell whose
# load covers its own. The clock tree builder then sees no net left to buffer.

set block      [ord::get_db_block]
set port_net   [[$block findBTerm clk] getNet]
set gate_load  [lindex $::env(TILE_GATE_SIZES) end-1]
set leaf_load  $::env(TILE_LEAF_LOAD)
set trunk_load $::env(TILE_TRUNK_LOAD)

proc pin_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bisection along the longer side until each group holds about the same
# number of pins, at most limit.
proc split_pins {pins limit} {
  set count [llength $pins]
  set groups [expr {max(1, int(ceil(double($count) / $limit)))}]
  return [bisect $pins $groups]
}

proc bisect {pins groups} {
  if {$groups <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $pin]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set low_groups [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $low_groups / $groups))}]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
    [bisect [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Cells are placed at the centroid of their loads and legalized afterwards.
proc place_at {inst location} {
  set master [$inst getMaster]
  lassign $location x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc size_gate {gate loads} {
  foreach {limit master} $::env(TILE_GATE_SIZES) {
    if {[llength $loads] <= $limit} break
  }
  $gate swapMaster [[ord::get_db] findMaster $master]
}

proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

proc clock_buffer {master name input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  move_pins $loads $net
  place_at $inst [centroid $loads]
  return $inst
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

set gates {}
set ungated {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated $iterm
  }
}

set clones 0
set gate_pins {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_pins $loads $gate_load]
  size_gate $gate [lindex $groups 0]
  place_at $gate [centroid [lindex $groups 0]]
  lappend gate_pins [$gate findITerm CLK]

  # A clone shares the clock, enable and test enable of its gate.
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set name [$gate getName]_clone$index
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    move_pins [lindex $groups $index] $net
    size_gate $clone [lindex $groups $index]
    place_at $clone [centroid [lindex $groups $index]]
    lappend gate_pins [$clone findITerm CLK]
    incr clones
  }
}

# ------------------------------------------------------------------------------
# Ungated leaves
# ------------------------------------------------------------------------------

# Each cascade row gets leaves and a trunk of its own. The row's trunk drives
# only its four leaves, so the row is clocked a little ahead of the mean, which
# the output budget and the -50 ps minimum input delay both need.
set rows {}
foreach pattern $::env(TILE_EDGE_ROWS) {
  set row {}
  set rest {}
  foreach iterm $ungated {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      lappend row $iterm
    } else {
      lappend rest $iterm
    }
  }
  lappend rows $row
  set ungated $rest
}

proc clock_leaves {pins load first} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set inputs {}
  foreach group [split_pins $pins $load] {
    set name clock_leaf_[expr {$first + [llength $inputs]}]
    set leaf [clock_buffer $::env(TILE_LEAF_BUFFER) $name $port_net $group]
    lappend inputs [$leaf findITerm A]
  }
  return $inputs
}

set leaf_pins [clock_leaves $ungated $leaf_load 0]
set leaves [llength $leaf_pins]

# ------------------------------------------------------------------------------
# Trunk and root
# ------------------------------------------------------------------------------

set trunk_pins {}
set index 0
foreach group [split_pins [concat $gate_pins $leaf_pins] $trunk_load] {
  set trunk [clock_buffer $::env(TILE_TRUNK_BUFFER) clock_trunk_$index $port_net $group]
  lappend trunk_pins [$trunk findITerm A]
  incr index
}
foreach row $rows {
  set row_pins [clock_leaves $row $leaf_load $leaves]
  incr leaves [llength $row_pins]
  set trunk [clock_buffer $::env(TILE_TRUNK_BUFFER) clock_trunk_$index $port_net $row_pins]
  lappend trunk_pins [$trunk findITerm A]
  incr index
}

# The root stands amid its trunks rather than beside the clock pin, because
# one input pin at the end of the port's wire loads the driver outside less
# than twelve trunk wires across the tile would load the root.
set root [clock_buffer $::env(TILE_ROOT_BUFFER) clock_root $port_net $trunk_pins]

utl::info FLW 951 [format "clock_tree: %d gates (%d clones), %d leaves, %d trunks under the root" \
  [llength $gate_pins] $clones $leaves [llength $trunk_pins]]
