# ==============================================================================
# pre_cts.tcl
# Built clock trunks ahead of the leaf trees
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and above at about 19 ohm/um or less.
set_wire_rc -clock -layer M5

source $::env(TOP_FLOW)/clock_trunk.tcl

# The tree builder works only below the leaf drivers of the trunk. Their
# nets are known only now, so they join the arguments here.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_leaves}"
utl::info FLW 963 "pre_cts: tree arguments $::env(CTS_ARGS)"
