# ==============================================================================
# pre_route.tcl
# V1 keep-outs around the cells' own cuts
# ==============================================================================

# The ASAP7 deck wants 23 nm between the corners of two V1 cuts on adjacent
# M2 tracks (V1.S.2). The router knows only the technology LEF's 18 nm cut
# spacing, and never checks a cut against a cut of its own net. In run
# tile_09 it dropped a pin access cut one track above the CLK cut of an
# ICGx8DC and 10 nm to its side. Every V1 inside a cell therefore gets an
# obstruction 9 nm taller at either end, so that a router cut on the next
# track stands at least 15.6 nm to the side (24 nm corner to corner). Cuts in
# line on the next track, which the deck allows, are barred too.
# post_route.tcl removes the obstructions before the database is written.

set block     [ord::get_db_block]
set cut_layer [[[ord::get_db] getTech] findLayer V1]
set extension [ord::microns_to_dbu 0.009]

proc master_cuts {master layer} {
  set cuts {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $layer} {
          lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach shape [$master getObstructions] {
    if {[$shape getTechLayer] eq $layer} {
      lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $cuts
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set cuts_of     [dict create]
set ::cut_guards {}
set guarded     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![dict exists $cuts_of $name]} {
    dict set cuts_of $name [master_cuts $master $cut_layer]
  }
  set cuts [dict get $cuts_of $name]
  if {![llength $cuts]} continue

  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 962 "pre_route: [$inst getName] has orientation $orient"
  }
  set box    [$inst getBBox]
  set width  [$master getWidth]
  set height [$master getHeight]
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend ::cut_guards [odb::dbObstruction_create $block $cut_layer \
      [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0 - $extension}] \
      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1 + $extension}]]
  }
  incr guarded
}

utl::info FLW 961 "pre_route: [llength $::cut_guards] V1 keep-outs in $guarded cells"
