# ==============================================================================
# image.tcl
# Revision 2 layout picture with its new cells marked
# ==============================================================================

# Every cell that the release's database lacks is shown: the copied
# cones, the new registers and the repair's buffers. Fill is left out.
set release [odb::dbDatabase_create]
odb::read_db $release $::env(REV2_START)
set before [dict create]
foreach inst [[[$release getChip] getBlock] getInsts] {
  dict set before [$inst getName] 1
}

read_db $::env(REV2_ODB)
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lappend added [$inst getName]
}
utl::info FLW 990 "rev2 image: [llength $added] new cells marked"

# The picture shows the new cells alone over the macros. Every other cell,
# fill and tap cells included, is taken out of this session's copy of the
# database, which is never written.
set marked [dict create]
foreach name $added {
  dict set marked $name 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $marked [$inst getName]]} continue
  $inst setDoNotTouch false
  odb::dbInst_destroy $inst
}

# Macros and the new cells, without wires. The second picture is the region
# around the new cells.
set options {
    -display_option {Nets/Signal false}
    -display_option {Nets/Clock false}
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {Misc/Instances/Names false}
}
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $micron} }]
save_image -area $whole -resolution 0.25 {*}$options $::env(REV2_IMAGE)

# The detail frames the edit, the copied gates (rev2 prefix) and the new
# registers; repair buffers elsewhere stay in the whole picture only.
set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
foreach name $added {
  if {![string match rev2* $name] && ![string match *sweeps* $name]} continue
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set area [lmap value [list [expr {$x0 - 5 * $micron}] [expr {$y0 - 5 * $micron}] \
                           [expr {$x1 + 5 * $micron}] [expr {$y1 + 5 * $micron}]] \
  { expr {double($value) / $micron} }]
save_image -area $area -resolution 0.05 {*}$options $::env(REV2_DETAIL)
