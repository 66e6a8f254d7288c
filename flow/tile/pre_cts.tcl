# ==============================================================================
# pre_cts.tcl
# Tile clock gates and wire estimate before the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The wrapper instantiates ICGx1 in RVT, which needs two buffer levels below it
# for 26 flops. ICGx4 in LVT drives them with one level and takes about 10 ps
# off every gated branch.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 931 "pre_cts: $gates clock gates resized to ICGx4_ASAP7_75t_L"

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 at about 19 ohm/um. Without this the builder overestimates the
# trunk delay and inserts more levels than the tree needs.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

if {[env_var_equals TILE_CLOCK trunk]} {
  source $::env(HPG_ROOT)/flow/tile/clock_tree.tcl
}
