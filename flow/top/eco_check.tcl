# ==============================================================================
# eco_check.tcl
# Rule check around the nets of the last route
# ==============================================================================

# The check runs in a session of its own. Within the route session the
# checker reuses the design that the router loaded, in which the held nets
# are still special wires, and it then finds nothing.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set block [ord::get_db_block]

proc read_names {path} {
  set names [dict create]
  if {![file exists $path]} {
    return $names
  }
  set listing [open $path]
  foreach name [split [string trim [read $listing]] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $listing
  return $names
}

# Windows around the shapes of the nets, half a micron wider. The checker
# takes about 2.5 s a call and 13 ms a square micron on this top, so a shape
# joins a window when that adds less than 200 um2 of area. On the 181 nets
# of one whole stage this took 3.3 min, against 5.3 for windows around whole
# nets.
proc route_windows {block names} {
  set micron [$block getDbUnitsPerMicron]
  set margin [expr {$micron / 2}]
  set budget [expr {200.0 * $micron * $micron}]
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set step  [odb::new_dbWirePathShape]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        lappend boxes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                            [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      }
    }
  }

  set windows {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box a0 b0 a1 b1
    set area [expr {double($a1 - $a0) * ($b1 - $b0)}]
    set best -1
    set best_cost $budget
    for {set index 0} {$index < [llength $windows]} {incr index} {
      lassign [lindex $windows $index] x0 y0 x1 y1
      set cost [expr {double(max($x1, $a1) - min($x0, $a0)) * (max($y1, $b1) - min($y0, $b0)) \
                      - double($x1 - $x0) * ($y1 - $y0) - $area}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    if {$best < 0} {
      lappend windows $box
    } else {
      lassign [lindex $windows $best] x0 y0 x1 y1
      lset windows $best [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                               [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  return $windows
}

# ------------------------------------------------------------------------------
# Nets and cells of the last route
# ------------------------------------------------------------------------------

set routed [read_names $::env(REPORTS_DIR)/$::env(ECO_INPUT)_nets.txt]
if {![dict size $routed]} {
  utl::error FLW 972 "eco: no nets listed in $::env(REPORTS_DIR)/$::env(ECO_INPUT)_nets.txt"
}
set cells [dict create]
dict for {name value} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    dict set cells [[$iterm getInst] getName] 1
  }
}

# ------------------------------------------------------------------------------
# Rule check
# ------------------------------------------------------------------------------

# A marker counts if it lies between two objects and one of them is a net
# of the last route or one of its cells. Markers of a single object are
# left out, because the windowed check reports them at its own edges on
# layouts that the sign-off rule check passes.
set report  $::env(REPORTS_DIR)/$::env(ECO_INPUT)_rules.rpt
set scratch $::env(REPORTS_DIR)/$::env(ECO_INPUT)_window.rpt
set windows [route_windows $block [dict keys $routed]]
set found [dict create]
foreach window $windows {
  drt::check_drc -box $window -output_file $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set nets [regexp -all -inline {net:(\S+)} $marker]
    set insts [regexp -all -inline {inst:(\S+)} $marker]
    if {[llength $nets] + [llength $insts] < 4} continue
    set near 0
    foreach {match name} $nets {
      if {[dict exists $routed $name]} { set near 1 }
    }
    foreach {match name} $insts {
      if {[dict exists $cells $name]} { set near 1 }
    }
    if {$near} {
      dict set found [string trim $marker] [lmap {match name} $nets { set name }]
    }
  }
}
file delete $scratch

set file [open $report w]
foreach marker [dict keys $found] {
  puts $file "violation type: $marker"
}
close $file

# ------------------------------------------------------------------------------
# Nets to route again and keep-outs
# ------------------------------------------------------------------------------

# The router does not see corner spacing against held wires, and it drew the
# same corners again when the nets of a marker were only routed again. The
# nets of the last route in a marker are therefore routed again, behind a
# keep-out over the marker (10 nm wider, on its layer) where held or supply
# wires stay. Keep-outs stay for the rest of the round. A marker that comes
# back under a keep-out sits where the routed net cannot move, such as a
# pin's access, so the keep-out goes and the held nets are routed with it,
# where the router sees both. A marker of held nets alone, such as a moved
# cell under a held wire, has its held nets routed again.
set retry [dict create]
set keepouts {}
if {[info exists ::env(ECO_RETRY)] && $::env(ECO_RETRY) ne ""} {
  set listing [open $::env(REPORTS_DIR)/$::env(ECO_RETRY)_keepouts.txt]
  set keepouts [split [string trim [read $listing]] \n]
  close $listing
}
set micron [$block getDbUnitsPerMicron]
set widen  [expr {0.010 * $micron}]
dict for {marker names} $found {
  set own {}
  set held {}
  set special 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net isSpecial]} {
      set special 1
    } elseif {[dict exists $routed $name]} {
      lappend own $name
    } else {
      lappend held $name
    }
  }
  if {![llength $own]} {
    set own $held
    set held {}
  }
  if {$special} {
    lappend held supply
  }
  if {[llength $held] && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $marker match x0 y0 x1 y1 layer]} {
    set box [list $layer \
      [expr {round($x0 * $micron - $widen)}] [expr {round($y0 * $micron - $widen)}] \
      [expr {round($x1 * $micron + $widen)}] [expr {round($y1 * $micron + $widen)}]]
    set again 0
    set kept {}
    foreach keepout $keepouts {
      lassign $keepout other a0 b0 a1 b1
      lassign $box layer x0 y0 x1 y1
      if {$other eq $layer && $x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
        set again 1
      } else {
        lappend kept $keepout
      }
    }
    if {$again} {
      set keepouts $kept
      lappend own {*}[lsearch -all -inline -not $held supply]
    } else {
      lappend keepouts $box
    }
  }
  foreach name $own {
    dict set retry $name 1
  }
}
utl::info FLW 971 "eco: [dict size $found] rule markers in [llength $windows] windows around the\
  [dict size $routed] nets routed, [dict size $retry] nets to route again, [llength $keepouts] keep-outs"
if {![dict size $found] || $::env(ECO_OUTPUT) eq ""} {
  exit
}
if {![dict size $retry]} {
  utl::warn FLW 973 "eco: the markers name no net to route again, nothing written"
  exit
}

# ------------------------------------------------------------------------------
# Database for the retry
# ------------------------------------------------------------------------------

remove_fillers
dict for {name value} $retry {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set listing [open $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_nets.txt w]
puts $listing [join [dict keys $retry] \n]
close $listing
set listing [open $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_keepouts.txt w]
puts $listing [join $keepouts \n]
close $listing
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
