# ==============================================================================
# route_all.tcl
# Revision 2 edit with every signal wire taken up, for a route of all nets
# ==============================================================================
# The edit that make rev2-patch-db wrote is read as it stands: placement,
# guides and connections stay. Every wire of a regular net is destroyed and
# every regular net is listed for the next route, so that the post-route
# stage's route session holds nothing and the router sees every wire that
# it draws. This is the stage's alternative to routing only the touched
# nets of the edit (make rev2-eco-all).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]

set names {}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  lappend names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set listing [open $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_nets.txt w]
puts $listing [join $names \n]
close $listing
utl::info FLW 983 "rev2 route all: [llength $names] nets listed, $destroyed wires destroyed"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
