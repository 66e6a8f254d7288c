# ==============================================================================
# corner_libs.tcl
# Standard cell and SRAM libraries of one corner
# ==============================================================================

proc read_corner_libs {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
}

# The kit's SRAM models have one corner, so every session reads the same two.
proc read_sram_libs {} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  read_liberty $lib_dir/fakeram7_2048x39.lib
  read_liberty $lib_dir/fakeram_256x64.lib
}
