# ==============================================================================
# eco_route.tcl
# Detailed route of the touched nets and fill cells
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]

set listing [open $::env(REPORTS_DIR)/$::env(ECO_INPUT)_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $listing]] \n] {
  dict set touched $name 1
}
close $listing

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# In its first pass the router rips up and routes again every regular net
# that has wires, and on run 09 that rose to 128,000 markers. Every net
# that repair left alone is therefore held for the route as a special net
# whose wires are copied into special wires, which the router takes as
# fixed shapes. Its own wire is detached meanwhile, because the router
# deletes the wires of special nets when it writes back. Its guides are set
# aside too, since the router reads the guides of special nets and stops on
# pins that those nets do not own (DRT-0218).
proc hold_net {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides

  set wire [$net getWire]
  set copy NULL
  if {$wire ne "NULL"} {
    set copy [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set step  [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $copy $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $copy [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }

    # Patches that meet the minimum area are RECT entries of the wire, which
    # the path iterator leaves out. Each lies on the current layer, offset
    # from the last point.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set point {0 0}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set index [$decoder getJunctionId]
        lassign $point x y
        odb::dbSBox_create $copy $layer \
          [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
          [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}] \
          NONE
      }
    }
    $wire detach
  }

  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  list $net $wire $copy $guides
}

proc release_net {held} {
  lassign $held net wire copy guides
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  if {$copy ne "NULL"} {
    odb::dbSWire_destroy $copy
  }
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  foreach saved $guides {
    lassign $saved layer via_layer box congested jumper terminal
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $terminal
  }
}

# Size of the held wiring, to prove that the route left it alone
proc held_size {held} {
  set size 0
  dict for {name entry} $held {
    set wire [[lindex $entry 0] getWire]
    if {$wire ne "NULL"} {
      incr size [$wire length]
    }
  }
  return $size
}

# Access points that the last route stored name pins of the held nets, for
# which the router finds none now, and writing them back crashed it.
proc clear_access_points {block} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}

# Nets named in the markers that the route left
proc marker_nets {report} {
  set nets {}
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
  }
  close $file
  list $markers [lsort -unique $nets]
}

set held [dict create]
set size 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    incr size [[$net getWire] length]
  }
  dict set held [$net getName] [hold_net $net]
}
utl::info FLW 965 "eco: [dict size $touched] nets to route, [dict size $held] held"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Keep-outs that the rule check placed over held wires, taken out again
# after the route
set keepouts {}
set keepout_list $::env(REPORTS_DIR)/$::env(ECO_INPUT)_keepouts.txt
if {[file exists $keepout_list]} {
  set listing [open $keepout_list]
  foreach entry [split [string trim [read $listing]] \n] {
    if {$entry eq ""} continue
    lassign $entry layer x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
  }
  close $listing
}

set_propagated_clock [all_clocks]
set report $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
clear_access_points $block
set failed [catch {
  detailed_route \
    -output_drc $report \
    -output_maze $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_maze.log \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -drc_report_iter_step 5 \
    -verbose 1
} message]

dict for {name entry} $held {
  release_net $entry
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
if {[held_size $held] != $size} {
  utl::error FLW 967 "eco: the held wires changed in the route ($size entries before, [held_size $held] after)"
}

# ------------------------------------------------------------------------------
# Released nets
# ------------------------------------------------------------------------------

# A held wire that a new route cannot pass stays a marker, and a pin that it
# blocks stops the router (DRT-1231). The held nets named in the markers, or
# after a stop every held net on a cell of a touched net, are then routed
# again with the touched nets in a new session. The router keeps its design
# between runs in one session and missed the released pins there.
if {$failed} {
  utl::warn FLW 968 "eco: the route stopped: $message"
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      foreach neighbour [[$iterm getInst] getITerms] {
        if {[$neighbour getNet] ne "NULL"} {
          lappend nets [[$neighbour getNet] getName]
        }
      }
    }
  }
  set nets [lsort -unique $nets]
  set markers "no"
} else {
  lassign [marker_nets $report] markers nets
}
set released {}
foreach name $nets {
  if {[dict exists $held $name]} {
    lappend released $name
  }
}
utl::info FLW 966 "eco: $markers markers, [llength $released] held nets to release"

if {[llength $released] && $::env(ECO_RELEASE)} {
  foreach name $released {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $name 1
  }
  set listing [open $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_release_nets.txt w]
  puts $listing [join [dict keys $touched] \n]
  close $listing
  if {[file exists $keepout_list]} {
    file copy -force $keepout_list $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_release_keepouts.txt
  }
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_release.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_release.sdc
  exit
}
if {$failed} {
  utl::error FLW 969 "eco: the route stopped again: $message"
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log

# The rule check that follows looks around the nets routed here.
set listing [open $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_nets.txt w]
puts $listing [join [dict keys $touched] \n]
close $listing

# ------------------------------------------------------------------------------
# Fill cells and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

# ------------------------------------------------------------------------------
# Parasitics for the next round
# ------------------------------------------------------------------------------

# Extraction puts the wires in order, so it follows the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
