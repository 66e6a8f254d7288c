# ==============================================================================
# handoff_views.tcl
# Top abstract or timing model of one corner
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_VIEW)
set origin "Written by %s in flow/scripts/handoff_views.tcl (make handoff-top)"

proc read_raw {raw} {
  set input [open $raw]
  set text [read $input]
  close $input
  file delete $raw
  return $text
}

# The generator's line goes above the tool's own header.
proc write_with_origin {path line text} {
  set output [open $path w]
  puts $output $line
  puts -nonewline $output $text
  close $output
}

read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Abstract, in a session of its own
# ------------------------------------------------------------------------------

# The supply pins are the M9 straps that take the bumps. The boundary pins
# that the grid leaves at the die edge are dropped, because the chip can
# reach them only by abutment. The database is not saved.
if {$corner eq "abstract"} {
  set block      [ord::get_db_block]
  set bump_layer [[$block getTech] findLayer M9]
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $bump_layer} {
          continue
        }
        odb::dbBox_create $pin $bump_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {!$straps} {
      error "$net has no straps on [$bump_layer getName]"
    }
    puts "$net pin: $straps straps on [$bump_layer getName]"
  }

  write_abstract_lef -bloat_occupied_layers $view.raw
  write_with_origin $view "# [format $origin write_abstract_lef]" [read_raw $view.raw]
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
set text [read_raw $view.raw]

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# write_timing_model gives VDD and VSS as plain input pins. Each such group,
# with any arc in it, is replaced by a pg_pin group on a voltage_map entry,
# VDD at the nominal voltage of the corner.
set map "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);"
if {![regsub -line {^( *nom_voltage *: *([0-9.]+) *;)$} $text $map text]} {
  error "$view.raw gives no nom_voltage"
}

foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern [format {\n( *)pin *\("?%s"?\) *\{} $net]
  if {![regexp -indices $pattern $text span indent]} {
    error "$view.raw has no pin $net"
  }
  set start [expr {[lindex $span 0] + 1}]
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {incr depth -1}
    }
    if {!$depth} {
      break
    }
  }
  if {$depth} {
    error "$view.raw ends inside pin $net"
  }
  set margin [string range $text {*}$indent]
  set group [join [list "${margin}pg_pin(\"$net\") \{" \
      "${margin}  voltage_name : $net;" "${margin}  pg_type : $type;" "${margin}\}"] "\n"]
  set text [string replace $text $start $index $group]
}

write_with_origin $view "/* [format $origin write_timing_model] */" $text
