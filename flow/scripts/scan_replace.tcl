# ==============================================================================
# scan_replace.tcl
# Swap every flop for its scan twin
# ==============================================================================

# OpenROAD's scan_replace crashes on this kit, so the swap is made in the
# database.

source $::env(HPG_ROOT)/flow/scripts/scan_twin.tcl

set block [ord::get_db_block]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 901 "scan_replace: no scan_en net"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[swap_scan_twin $inst $scan_en]} {
    incr swapped
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDFH* $master_name]} {
    utl::error FLW 902 "scan_replace: [$inst getName] is a $master_name, which has no scan twin"
  }
}

global_connect
utl::info FLW 903 "scan_replace: $swapped flops swapped for SDFH"
