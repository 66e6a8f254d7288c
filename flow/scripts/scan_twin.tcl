# ==============================================================================
# scan_twin.tcl
# Flop swapped for its scan twin
# ==============================================================================

# Returns 1 where inst was a DFFHQN of drive 1 to 3 in LVT or RVT and is now
# an SDFH under the same name, 0 where it is left as it was. SDFH has only QN,
# like the DFFHQN that synthesis maps to, so the data path keeps its polarity.
# SI is tied to the flop's own QN until the chains are stitched.
proc swap_scan_twin {inst scan_en} {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} $master_name -> drive vt]} {
    return 0
  }

  set block [ord::get_db_block]
  set name  [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set c_net [[$inst findITerm CLK] getNet]
  set q_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  [$scan findITerm D]   connect $d_net
  [$scan findITerm CLK] connect $c_net
  [$scan findITerm QN]  connect $q_net
  [$scan findITerm SE]  connect $scan_en
  [$scan findITerm SI]  connect $q_net
  return 1
}
