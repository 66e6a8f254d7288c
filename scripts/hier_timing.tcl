# ==============================================================================
# hier_timing.tcl
# Top timing, flat or with tile models, one corner
# ==============================================================================

proc cannot_run {text} {
  puts "FAIL  cannot run: $text"
  exit 2
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file isfile $path]} {
    cannot_run "$name $path is missing"
  }
  return $path
}

set view   [need CHECK_VIEW]
set corner [need CHECK_CORNER]
set mode   [need CHECK_MODE]
set out    [need CHECK_OUT]
file mkdir $out

set top_netlist [need_file TOP_NETLIST]
set top_spef    [need_file TOP_SPEF]
set sdc         [need_file CHECK_SDC]
if {$view eq "flat"} {
  set tile_netlist [need_file TILE_NETLIST]
  set tile_spef    [need_file TILE_SPEF]
} else {
  set tile_lib [need_file TILE_LIB]
}
if {[info exists ::env(CHECK_THREADS)]} {
  sta::set_thread_count $::env(CHECK_THREADS)
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

need FLOW_HOME
source [file dirname [info script]]/../flow/scripts/corner_libs.tcl
read_corner_libs $corner
read_sram_libs
if {$view eq "model"} {
  read_liberty $tile_lib
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

read_verilog $top_netlist
if {$view eq "flat"} {
  read_verilog $tile_netlist
}
link_design hpg_top

set tile_names {}
foreach tile [get_cells -filter "ref_name == hpg_tile" *] {
  lappend tile_names [get_full_name $tile]
  set tile_cell([get_full_name $tile]) $tile
}
set tile_names [lsort -dictionary $tile_names]
if {[llength $tile_names] != 12} {
  cannot_run "[llength $tile_names] tile instances in $top_netlist, 12 expected"
}

read_spef $top_spef
if {$view eq "flat"} {
  foreach name $tile_names {
    read_spef -path $name $tile_spef
  }
}
report_parasitic_annotation

# The nets between abutted tiles have no wire at the top, and the timer then
# drops the tile's own parasitics on them as well (partially unannotated
# drivers). Their wire capacitance on both sides is taken from the tile
# SPEF and set as the load of the driving tile's net. The resistance of
# these short wires is left out.
proc spef_wire_caps {path} {
  set handle [open $path]
  set names {}
  set caps {}
  set scale 1.0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> size unit]} {
      set scale [expr {$size * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name cap]} {
      if {[regexp {^\*(\d+)$} $name -> index] && [dict exists $names $index]} {
        set name [dict get $names $index]
      }
      dict set caps $name [expr {$cap * $scale}]
    }
  }
  close $handle
  return $caps
}

# The timer lists each such driver, then its loads. Only nets inside the
# tiles are restored; a top driver keeps the timer's own figure.
proc tile_net_cap {pin} {
  global wire_caps tile_cell
  set name [get_full_name [get_nets -of_objects $pin]]
  if {![regexp {^([^/]+)/(.+)$} $name -> tile local] || ![info exists tile_cell($tile)]} {
    return ""
  }
  if {![dict exists $wire_caps $local]} {
    cannot_run "no wire capacitance of $name in the tile SPEF"
  }
  return [dict get $wire_caps $local]
}

if {$view eq "flat"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set wire_caps [spef_wire_caps $tile_spef]
  set partial 0
  set loads {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ partially} $line]} {
      set partial 1
    } elseif {[regexp {^Found} $line]} {
      set partial 0
    } elseif {$partial && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins [string map {\\ {}} $name]]
      set cap [tile_net_cap $driver]
      if {$cap ne ""} {
        dict set loads $driver $cap
      }
    } elseif {$partial && [regexp {^  (\S+)$} $line -> name] && [dict exists $loads $driver]} {
      set cap [tile_net_cap [get_pins [string map {\\ {}} $name]]]
      if {$cap ne ""} {
        dict set loads $driver [expr {[dict get $loads $driver] + $cap}]
      }
    }
  }
  dict for {driver cap} $loads {
    set_load $cap [get_nets -of_objects $driver]
  }
  puts "flat: wire capacitance restored on [dict size $loads] nets between abutted tiles"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flat view takes the port budgets from the registers that the model view
# chose as nearest the mean clock arrival. Those are top registers, so both
# views time the top's ports against the same edges, as sign-off does.
set ::clock_tree_built 1
if {$view eq "flat" && [info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) ne ""} {
  set reference [need_file CHECK_REFERENCE]
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set override "source $reference"
  if {![regsub -line {^(\s*source\s+\S*/sdc\.tcl\s*)$} $text "\\1\n$override" text]} {
    cannot_run "$sdc does not source the sign-off SDC helpers"
  }
  set sdc $out/top_flat.sdc
  set handle [open $sdc w]
  puts $handle $text
  close $handle
}
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$view eq "model" && [info exists ::clock_arrival::chosen]} {
  set handle [open $out/reference.tcl w]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    puts $handle "set ::reference_pin($clock) {$pin}"
  }
  puts $handle {proc at_mean_arrival {clock} {
  return [list -clock $clock -reference_pin [sta::find_pin $::reference_pin($clock)]]
}}
  close $handle
}

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set handle [open $out/worst.txt w]
puts $handle [format "setup %.2f\nhold %.2f" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
close $handle
puts [format "%s %s %s  setup %.1f ps  hold %.1f ps" $view $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# ------------------------------------------------------------------------------
# Hold at the scan inputs
# ------------------------------------------------------------------------------

# Each scan_in port is judged by its worst hold path, which ends inside
# tile 0 for chains 0 to 7 and at the first top flop for chains 8 and 9.
# Both modes time these paths.
if {$view eq "flat"} {
  set handle [open $out/scan_hold.tsv w]
  puts $handle "port\tendpoint\thold"
  foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
    set paths [find_timing_paths -from [get_ports $port] -path_delay min]
    if {![llength $paths]} {
      puts $handle "$port\tNONE\tMISSING"
      continue
    }
    set path [lindex $paths 0]
    puts $handle "$port\t[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
    puts "scan input $port, worst hold path"
    report_checks -path_delay min -from [get_ports $port] -digits 1
  }
  close $handle
}

# ------------------------------------------------------------------------------
# Slack at every tile port
# ------------------------------------------------------------------------------

# A tile port is a leaf pin in the model view. In the flat view its slack is
# that of the leaf pins on the tile's side of the port: the loads of an
# input, the driver of an output.
proc leaf_pins {tile port direction} {
  global view
  if {$view eq "model"} {
    return [sta::find_pin "$tile/$port"]
  }
  set net [sta::find_net "$tile/$port"]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach leaf [get_pins -of_objects $net] {
    if {[get_property $leaf is_hierarchical]} continue
    set side [get_property $leaf direction]
    if {($direction eq "input" && $side eq "input") || ($direction eq "output" && $side eq "output")} {
      lappend found $leaf
    }
  }
  return $found
}

proc worst {pins property} {
  set value INF
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || [string is alpha $slack]} continue
    if {$value eq "INF" || $slack < $value} {
      set value $slack
    }
  }
  return $value
}

proc write_port_slack {path} {
  global tile_names tile_cell
  set handle [open $path w]
  puts $handle "tile\tport\tdirection\tsetup\thold"
  foreach tile $tile_names {
    foreach pin [get_pins -of_objects $tile_cell($tile)] {
      set port [string range [get_full_name $pin] [string length $tile/] end]
      set direction [get_property $pin direction]
      if {$port eq "clk" || $direction ni {input output}} continue
      set leaves [leaf_pins $tile $port $direction]
      if {![llength $leaves]} {
        puts $handle "$tile\t$port\t$direction\tMISSING\tMISSING"
        continue
      }
      puts $handle "$tile\t$port\t$direction\t[worst $leaves slack_max]\t[worst $leaves slack_min]"
    }
  }
  close $handle
}

# Port slacks are read with clock reconvergence pessimism removal off, in
# both views. The timer keeps one required time at a pin inside the tile for
# paths whose common clock differs, so the flat slack at a pin where a port
# path joins the tile's own paths can be optimistic (13 to 32 ps at
# casc_in_valid in run 09) against its worst path. The common clock of a
# port path lies in the top's tree, so the removal is the same in both views.
set ::sta_crpr_enabled 0
write_port_slack $out/port_slack.tsv
set ::sta_crpr_enabled 1

if {$mode ne "func"} {
  exit 0
}

# ------------------------------------------------------------------------------
# Hold across the cascade hops
# ------------------------------------------------------------------------------

# Each hop is judged at the capture side: the loads of a tile's casc_in pins,
# or for the return to the top the driver of tile 11's casc_out pins, whose
# paths all end in the top's controller.
if {$view eq "flat"} {
  set hops {}
  lappend hops [list top [lindex $tile_names 0] input casc_in]
  foreach source [lrange $tile_names 0 end-1] sink [lrange $tile_names 1 end] {
    lappend hops [list $source $sink input casc_in]
  }
  lappend hops [list [lindex $tile_names end] top output casc_out]

  set handle [open $out/cascade_hold.tsv w]
  puts $handle "source\tsink\tport\thold"
  foreach hop $hops {
    lassign $hop source sink direction prefix
    set tile [expr {$direction eq "input" ? $sink : $source}]
    set hop_pins {}
    foreach pin [get_pins -of_objects $tile_cell($tile)] {
      set port [string range [get_full_name $pin] [string length $tile/] end]
      if {![string match ${prefix}_* $port]} continue
      set leaves [leaf_pins $tile $port $direction]
      if {![llength $leaves]} {
        puts $handle "$source\t$sink\t$port\tMISSING"
        continue
      }
      puts $handle "$source\t$sink\t$port\t[worst $leaves slack_min]"
      lappend hop_pins {*}$leaves
    }
    puts "cascade hop $source -> $sink, worst hold path"
    if {[llength $hop_pins]} {
      report_checks -path_delay min -through $hop_pins -digits 1
    }
  }
  close $handle
}

# ------------------------------------------------------------------------------
# Clock arrival at the tiles and registers
# ------------------------------------------------------------------------------

# Clock insertion is judged without derates.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
foreach sram {fakeram7_2048x39 fakeram_256x64} {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */$sram]
}

set handle [open $out/tile_clock_pins.tsv w]
puts $handle "tile\tarrival"
foreach tile $tile_names {
  if {$view eq "model"} {
    set entry [get_property [sta::find_pin $tile/clk] arrival_max_rise]
  } else {
    set entry INF
    foreach leaf [leaf_pins $tile clk input] {
      set arrival [get_property $leaf arrival_max_rise]
      if {$entry eq "INF" || $arrival < $entry} {
        set entry $arrival
      }
    }
  }
  puts $handle "$tile\t$entry"
}
close $handle

# Only the compute clock's tree is judged across the hierarchy. The
# configuration clock reaches the register port alone.
if {$view eq "flat"} {
  set handle [open $out/flop_clock.tsv w]
  puts $handle "pin\tcell\tnet\tarrival"
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match DFF* $cell] && ![string match SDF* $cell]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    puts $handle "[get_full_name $pin]\t$cell\t$net\t[get_property $pin arrival_max_rise]"
  }
  close $handle
}
