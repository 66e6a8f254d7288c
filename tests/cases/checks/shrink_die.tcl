# ==============================================================================
# shrink_die.tcl
# Bad input of make top-boundary: a database copy whose die is 1 um narrower
# ==============================================================================

# Usage: openroad -exit -no_init tests/cases/checks/shrink_die.tcl with ODB
# and OUT set in the environment. Only the outline moves, so the cells, pins
# and wires at the east edge then lie outside the die.

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  cannot run: $name is not set"
    exit 2
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set rect [odb::Rect]
$rect init [$die xMin] [$die yMin] [expr {[$die xMax] - $micron}] [$die yMax]
$block setDieArea $rect
write_db $::env(OUT)
puts "shrink_die: east edge of $::env(OUT) moved 1 um west"
