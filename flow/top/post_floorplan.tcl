# ==============================================================================
# post_floorplan.tcl
# Scan flops in place of the top's flops
# ==============================================================================

# The tile's swap script stops on any flop without a scan twin, and the top
# keeps four: the asynchronous stages of its two reset synchronizers, which
# test_mode bypasses. The swap is therefore made here. SDFH has only QN, like
# the DFFHQN of synthesis, so the data path keeps its polarity. SI is tied to
# the flop's own QN until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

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
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      utl::error FLW 962 "post_floorplan: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }

  set name  [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set c_net [[$inst findITerm CLK] getNet]
  set q_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  [$scan findITerm D]   connect $d_net
  [$scan findITerm CLK] connect $c_net
  [$scan findITerm QN]  connect $q_net
  [$scan findITerm SE]  connect $scan_en
  [$scan findITerm SI]  connect $q_net
  incr swapped
}

# Only the reset synchronizer stages may stay out of the chains.
foreach name $kept {
  if {![regexp {^u_(cfg_)?reset_sync\.stage_[12]} $name]} {
    utl::error FLW 963 "post_floorplan: $name has an asynchronous reset"
  }
}

global_connect
utl::info FLW 964 "post_floorplan: $swapped flops swapped for SDFH, [llength $kept] reset synchronizer stages kept"
