# ==============================================================================
# scan_replace.tcl
# Swap every flop for its scan twin
# ==============================================================================

# OpenROAD's scan_replace crashes on this kit, so the swap is made in the
# database. SDFH has only QN, like the DFFHQN that synthesis maps to, so the
# data path keeps its polarity. SI is tied to the flop's own QN until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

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
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDFH* $master_name]} {
      utl::error FLW 902 "scan_replace: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }

  set name  [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set c_net [[$inst findITerm CLK] getNet]
  set q_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D]   connect $d_net
  [$scan findITerm CLK] connect $c_net
  [$scan findITerm QN]  connect $q_net
  [$scan findITerm SE]  connect $scan_en
  [$scan findITerm SI]  connect $q_net
  incr swapped
}

global_connect
utl::info FLW 903 "scan_replace: $swapped flops swapped for SDFH"
