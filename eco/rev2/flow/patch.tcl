# ==============================================================================
# patch.tcl
# Revision 2 cones copied into the release database
# ==============================================================================

package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source [file join [file dirname [info script]] .. scripts scan_twin.tcl]
set block [ord::get_db_block]
set db    [ord::get_db]

set handle [open $::env(ECO_PATCH)]
set patch  [dict get [json::json2dict [read $handle]] patch]
close $handle

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# Copied gates and nets take a prefix, because the two netlists share
# generated names such as _01975_ for unrelated nets. Registers keep their
# synthesized names, with the brackets escaped as the database has them.
proc copied_name {name} {
  if {[string index $name 0] eq "_"} {
    return "rev2$name"
  }
  return "rev2_$name"
}

proc register_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [register_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "rev2 patch: no instance $name in the database"
  }
  return $inst
}

# ------------------------------------------------------------------------------
# Layout before the edit
# ------------------------------------------------------------------------------

proc layout_of {inst} {
  set master [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
  list $master {*}[$inst getLocation] [$inst getOrient]
}

proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $pins
}

remove_fillers
set layouts [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set layouts [$inst getName] [layout_of $inst]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [pins_of $net]
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Copied cells and nets
# ------------------------------------------------------------------------------

set new_nets [dict create]
foreach name [dict get $patch nets] {
  set db_name [copied_name $name]
  if {[$block findNet $db_name] ne "NULL"} {
    utl::error FLW 991 "rev2 patch: net $db_name exists already"
  }
  dict set new_nets $name [odb::dbNet_create $block $db_name]
}

# An input port reaches the logic through the flow's port buffer, so a copied
# load joins the buffer's output rather than the port itself.
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc reference_net {reference} {
  global new_nets block
  if {[dict exists $reference net]} {
    return [dict get $new_nets [dict get $reference net]]
  }
  if {[dict exists $reference port]} {
    return [port_net $block [dict get $reference port]]
  }
  if {[dict exists $reference instance]} {
    set inst  [find_instance [dict get $reference instance]]
    set iterm [$inst findITerm [dict get $reference pin]]
    if {$iterm eq "NULL"} {
      utl::error FLW 992 "rev2 patch: no pin [dict get $reference pin] on [$inst getName]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "rev2_[$inst getName]_[[$iterm getMTerm] getName]"]
      $iterm connect $net
    }
    return $net
  }
  utl::error FLW 993 "rev2 patch: no connection for reference $reference"
}

set copied {}
set registers {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set kind [dict get $cell kind]
  set inst_name [expr {$kind eq "register" ? [register_name $name] : [copied_name $name]}]
  if {[$block findInst $inst_name] ne "NULL"} {
    utl::error FLW 994 "rev2 patch: instance $inst_name exists already"
  }
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 995 "rev2 patch: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict for {pin reference} [dict get $cell pins] {
    if {[dict exists $reference clock]} continue
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  if {$kind eq "register"} {
    lappend registers $inst_name
  } else {
    lappend copied $inst
  }
}

# ------------------------------------------------------------------------------
# Reconnection of changed registers
# ------------------------------------------------------------------------------

set released {}
foreach reconnection [dict get $patch reconnections] {
  set inst  [find_instance [dict get $reconnection instance]]
  set iterm [$inst findITerm [dict get $reconnection pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net [dict get $reconnection to]]
  if {$old ne "NULL"} {
    lappend released $old
  }
}

# ------------------------------------------------------------------------------
# Gates without a load
# ------------------------------------------------------------------------------

# Flops, latches, clock tree cells, macros and physical cells stay, and so
# does anything marked dont_touch.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TAP|FILL|DECAP)} [$master getName]]} { return 0 }
  if {[clock_cell $inst]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [loaded $net]} { return 0 }
  }
  return 1
}

proc loaded {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set pending $released
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[loaded $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![removable $driver]} continue

  set outputs {}
  foreach iterm [$driver getITerms] {
    set source [$iterm getNet]
    if {$source eq "NULL" || [$source isSpecial]} continue
    if {[$iterm isInputSignal]} {
      lappend pending $source
    } else {
      lappend outputs $source
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}
foreach entry $removed {
  utl::info FLW 996 "rev2 patch: removed $entry"
}

# ------------------------------------------------------------------------------
# Target locations
# ------------------------------------------------------------------------------

# Each new cell goes to the mean location of the cells and pins that it
# connects to, with new cells themselves moving, which solves a small
# quadratic placement by repeated averaging. Clock and scan enable nets and
# nets of more than 40 pins do not pull.
set new_cells [concat $copied [lmap name $registers { $block findInst $name }]]
set target [dict create]
set anchors [dict create]
foreach inst $new_cells {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $layouts [$neighbour getName]]} {
        lassign [$other getAvgXY] found x y
        if {!$found} {
          lassign [[$neighbour getBBox] getBox] x y
        }
        lappend fixed [list $x $y]
      } else {
        lappend movable $neighbour
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set anchors $inst [list $fixed $movable]
}

set sum_x 0
set sum_y 0
set count 0
dict for {inst entry} $anchors {
  foreach point [lindex $entry 0] {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 997 "rev2 patch: no new cell connects to the release"
}
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach inst $new_cells {
  dict set target $inst $centre
}
for {set pass 0} {$pass < 60} {incr pass} {
  foreach inst $new_cells {
    lassign [dict get $anchors $inst] fixed movable
    set points $fixed
    foreach other $movable {
      lappend points [dict get $target $other]
    }
    if {[llength $points] == 0} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set target $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# ------------------------------------------------------------------------------
# Clock of the new registers
# ------------------------------------------------------------------------------

# A leaf serves a new register only if its path to the clk port holds
# buffers and inverters alone, so that no clock gate's enable applies.
proc clock_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set neighbours {}
foreach inst [$block getInsts] {
  if {![string match {u_regs.*} [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $layouts [$inst getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {[clock_root $leaf] ne "clk"} continue
  lappend neighbours [list $inst {*}[$inst getLocation]]
}
if {[llength $neighbours] == 0} {
  utl::error FLW 998 "rev2 patch: no hpg_regs flop on an ungated clk leaf"
}

proc nearest {neighbours x y} {
  set best ""
  set best_distance Inf
  foreach entry $neighbours {
    lassign $entry inst nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set sinks [dict create]
foreach name $registers {
  set inst [$block findInst $name]
  lassign [dict get $target $inst] x y
  set partner [nearest $neighbours $x $y]
  set leaf [[$partner findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict lappend sinks [$leaf getName] $name
  set scan_en [[$partner findITerm SE] getNet]
  if {![swap_scan_twin $inst $scan_en]} {
    utl::error FLW 999 "rev2 patch: $name ([[$inst getMaster] getName]) has no scan twin"
  }
  set swapped [$block findInst $name]
  dict set target $swapped [list $x $y]
  set new_cells [lmap cell $new_cells { expr {$cell eq $inst ? $swapped : $cell} }]
}
dict for {leaf names} $sinks {
  utl::info FLW 986 "rev2 patch: leaf $leaf takes [llength $names] new registers"
}

# ------------------------------------------------------------------------------
# Chain 8
# ------------------------------------------------------------------------------

# The new flops join the end of the chain, ahead of its lockup latch. The
# order starts next to the chain's last flop and goes to the nearest
# remaining flop each time.
set lockup [$block findInst scan_lockup_8]
if {$lockup eq "NULL"} {
  utl::error FLW 980 "rev2 patch: no scan_lockup_8"
}
set link [[$lockup findITerm D] getNet]
set last_flop NULL
foreach iterm [$link getITerms] {
  if {[$iterm isOutputSignal]} { set last_flop [$iterm getInst] }
}
# Hold buffers of the last scan link lie between it and its flop.
while {$last_flop ne "NULL" && [regexp {^(BUF|HB)} [[$last_flop getMaster] getName]]} {
  set source [[$last_flop findITerm A] getNet]
  set last_flop NULL
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} { set last_flop [$iterm getInst] }
  }
}
if {$last_flop eq "NULL"} {
  utl::error FLW 979 "rev2 patch: scan_lockup_8/D has no flop behind it"
}
lassign [$last_flop getLocation] x y
set remaining [lmap name $registers { list [$block findInst $name] }]
set order {}
while {[llength $remaining] > 0} {
  set best 0
  set best_distance Inf
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    set inst [lindex $remaining $index 0]
    lassign [dict get $target $inst] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set inst [lindex $remaining $best 0]
  lappend order $inst
  lassign [dict get $target $inst] x y
  set remaining [lreplace $remaining $best $best]
}

foreach inst $order {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $link
  set link [[$inst findITerm QN] getNet]
}
set lockup_d [$lockup findITerm D]
$lockup_d disconnect
$lockup_d connect $link
utl::info FLW 987 "rev2 patch: chain 8 gains [llength $order] flops after [$last_flop getName]:\
  [join [lmap inst $order { $inst getName }] {, }]"

# ------------------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------------------

foreach inst $new_cells {
  lassign [dict get $target $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $layouts [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $layouts $name]} continue
  if {[dict get $layouts $name] ne [layout_of $inst]} {
    utl::warn FLW 985 "rev2 patch: start cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 978 "rev2 patch: $moved start cells moved"
}

set farthest 0
foreach inst $new_cells {
  lassign [dict get $target $inst] x y
  lassign [$inst getLocation] px py
  set distance [expr {abs($px - $x) + abs($py - $y)}]
  if {$distance > $farthest} { set farthest $distance }
}
utl::info FLW 988 [format "rev2 patch: new cells within %.1f um of their targets" \
  [expr {$farthest / double([$block getDefUnits])}]]

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# A net is routed again if it is new, if its pins changed, or if one of its
# cells was added or moved. Every other net keeps its wires.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $layouts $name] && [dict get $layouts $name] eq [layout_of $inst]} continue
  dict set changed $name 1
}
set touched {}
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set moved 1
      break
    }
  }
  set wire [$net getWire]
  set same [expr {[dict exists $connections $name] && [dict get $connections $name] eq [pins_of $net]}]
  if {!$moved && $same} {
    if {$wire ne "NULL"} {
      lappend kept $net $wire
    }
    continue
  }
  lappend touched $name
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Kept wires over a new cell. The new cells stand in free sites, which the
# release's wires cross on M1 and M2. A kept M1 or V1 shape over a new cell
# can short its pins, and kept M2 or V2 shapes over a pin can take every
# access to it. The post-route stage holds kept nets as fixed shapes: a
# first route of the edit left 65 markers on 33 such kept nets after twenty
# iterations, and the route after their release left 2. Kept nets with such
# shapes are therefore routed with the touched nets from the first route.
set micron [$block getDbUnitsPerMicron]
set halo   [expr {round(0.02 * $micron)}]
set bin    [expr {2 * $micron}]
set cell_boxes [dict create]
set pin_boxes  [dict create]
proc add_box {boxes_name box} {
  upvar 1 $boxes_name boxes
  global bin
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend boxes "$i,$j" $box
    }
  }
}
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  add_box cell_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      add_box pin_boxes [list [expr {[$shape xMin] - $halo}] [expr {[$shape yMin] - $halo}] \
                              [expr {[$shape xMax] + $halo}] [expr {[$shape yMax] + $halo}]]
    }
  }
}
proc over {boxes_name x0 y0 x1 y1} {
  upvar 1 $boxes_name boxes
  global bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $boxes "$i,$j"]} continue
      foreach box [dict get $boxes "$i,$j"] {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
      }
    }
  }
  return 0
}
set paths [odb::new_dbWirePathItr]
set path  [odb::new_dbWirePath]
set step  [odb::new_dbWirePathShape]
set still_kept {}
set over_cells 0
foreach {net wire} $kept {
  set hit 0
  $paths begin $wire
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$layer eq "M1"} {
        if {[over cell_boxes {*}$box]} { set hit 1; break }
      } elseif {$layer eq "M2"} {
        if {[over pin_boxes {*}$box]} { set hit 1; break }
      }
    }
  }
  if {$hit} {
    lappend touched [$net getName]
    odb::dbWire_destroy $wire
    incr over_cells
  } else {
    lappend still_kept $net $wire
  }
}
set kept $still_kept
utl::info FLW 984 "rev2 patch: $over_cells kept nets with wires over new cells routed again"

set listing [open $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_nets.txt w]
puts $listing [join $touched \n]
close $listing
utl::info FLW 989 "rev2 patch: [expr {[llength $copied] + [llength $registers]}] cells added\
  ([llength $copied] copied gates, [llength $registers] new registers),\
  [llength $removed] cells removed, [llength $touched] nets touched"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Kept wires are detached while the incremental global route runs, as in the
# post-route repair, so that it cuts no piece out of them.
foreach {net wire} $kept {
  $wire detach
}
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
foreach {net wire} $kept {
  $wire attach $net
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
