# ==============================================================================
# pre_cts.tcl
# SRAM clock pins off the tree, clock wire estimate
# ==============================================================================

# The tree builder would put the SRAMs on the macro tree of the tiles, which
# is balanced early by the tiles' own insertion. Their clock pins are taken
# off here and hung on the register tree after it is built.
set ::top_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::top_sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}
utl::info FLW 951 "pre_cts: [llength $::top_sram_clocks] SRAM clock pins held off the tree"

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and above at about 19 ohm/um or less.
set_wire_rc -clock -layer M5
