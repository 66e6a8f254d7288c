# ==============================================================================
# handoff_views.tcl
# Top abstract or timing model of one corner
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_VIEW)
set origin "Written by %s in flow/scripts/handoff_views.tcl (make handoff-top)"

# The generator's line goes above the tool's own header.
proc write_with_origin {raw path line} {
  set input [open $raw]
  set text [read $input]
  close $input
  set output [open $path w]
  puts $output $line
  puts -nonewline $output $text
  close $output
  file delete $raw
}

read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Abstract, in a session of its own
# ------------------------------------------------------------------------------

if {$corner eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view.raw
  write_with_origin $view.raw $view "# [format $origin write_abstract_lef]"
  exit
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

# With several corners loaded every view takes the slow corner's
# clock-to-output, so a session holds one.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

read_sdc $::env(HANDOFF_SDC)

set library hpg_top_[string tolower $corner]
write_timing_model -library_name $library -cell_name hpg_top $view.raw
write_with_origin $view.raw $view "/* [format $origin write_timing_model] */"
