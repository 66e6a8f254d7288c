# ==============================================================================
# shift_strap.tcl
# Bad input of checks-abutment: one strap moved off its pins by a track
# ==============================================================================

# Usage: openroad -exit -no_init tests/cases/checks/shift_strap.tcl with ODB
# and OUT set in the environment. The strap of the net STRAP_NET (default
# casc_data[100]) is laid again one pitch of its layer across its direction,
# so that it leaves its two pins. checks-abutment must then fail on that net.

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  cannot run: $name is not set"
    exit 2
  }
}
set name [expr {[info exists ::env(STRAP_NET)] ? $::env(STRAP_NET) : "casc_data\\\[100\\\]"}]
read_db $::env(ODB)
set block [ord::get_db_block]
set net [$block findNet $name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "FAIL  cannot run: no strap on $name"
  exit 2
}

set paths [odb::new_dbWirePathItr]
set path  [odb::new_dbWirePath]
set step  [odb::new_dbWirePathShape]
$paths begin [$net getWire]
if {![$paths getNextPath $path] || ![$paths getNextShape $step]} {
  puts "FAIL  cannot run: empty strap on $name"
  exit 2
}
set shape [$step cget -shape]
set layer [$shape getTechLayer]
set pitch [$layer getPitch]
set width [$layer getWidth]
if {[$layer getDirection] eq "VERTICAL"} {
  set x [expr {([$shape xMin] + [$shape xMax]) / 2 + $pitch}]
  set points [list $x [expr {[$shape yMin] + $width / 2}] $x [expr {[$shape yMax] - $width / 2}]]
} else {
  set y [expr {([$shape yMin] + [$shape yMax]) / 2 + $pitch}]
  set points [list [expr {[$shape xMin] + $width / 2}] $y [expr {[$shape xMax] - $width / 2}] $y]
}
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint {*}[lrange $points 0 1]
$encoder addPoint {*}[lrange $points 2 3]
$encoder end
write_db $::env(OUT)
puts "shift_strap: strap of $name moved by [expr {$pitch / double([$block getDbUnitsPerMicron])}] um"
