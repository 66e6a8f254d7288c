# ==============================================================================
# post_floorplan.tcl
# Scan flops in place of the top's flops
# ==============================================================================

# The tile's swap script stops on any flop without a scan twin, and the top
# keeps four: the asynchronous stages of its two reset synchronizers, which
# test_mode bypasses. The swap is therefore made here.

source $::env(HPG_ROOT)/flow/scripts/scan_twin.tcl

set block [ord::get_db_block]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 961 "post_floorplan: no scan_en net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend kept [$inst getName]
    continue
  }
  if {[swap_scan_twin $inst $scan_en]} {
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 962 "post_floorplan: [$inst getName] is a $master_name, which has no scan twin"
  }
}

# Only the reset synchronizer stages may stay out of the chains.
foreach name $kept {
  if {![regexp {^u_(cfg_)?reset_sync\.stage_[12]} $name]} {
    utl::error FLW 963 "post_floorplan: $name has an asynchronous reset"
  }
}

global_connect
utl::info FLW 964 "post_floorplan: $swapped flops swapped for SDFH, [llength $kept] reset synchronizer stages kept"
