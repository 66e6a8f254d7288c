# ==============================================================================
# eco.tcl
# Post-route slew, hold and setup repair of the top
# ==============================================================================

# The database is read without the SDC that the last session wrote. Its
# input delays refer to the register then at the mean clock arrival, and once
# a repair moved that choice, sourcing the SDC over them crashed the timer.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics and constraints
# ------------------------------------------------------------------------------

# The SPEF comes from the session that wrote the database, because
# extraction puts every wire in order, and the ordered wires of a written
# database read back with thousands of minimum area and corner spacing
# markers. The rules hold one corner, so both corners read the same SPEF.
set spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The port budgets count from the mean register arrival on these
# parasitics. The SDC's set_load leaves the annotation stale, so the SPEF
# is read once more after it.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Setup at SS and hold at FF in ps, endpoints and pins that miss
proc eco_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  dict create \
    setup      [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
    setup_tns  [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    hold       [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
    hold_tns   [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}] \
    setup_ends [sta::endpoint_violation_count max] \
    hold_ends  [sta::endpoint_violation_count min] \
    slew       [sta::max_slew_violation_count] \
    cap        [sta::max_capacitance_violation_count]
}

proc eco_report {label figures} {
  dict with figures {
    utl::info FLW 961 [format \
      "eco %s: setup %.1f ps, TNS %.0f ps at SS; hold %.1f ps, TNS %.0f ps at FF;\
       %d setup and %d hold endpoints; %d slew and %d cap pins" \
      $label $setup $setup_tns $hold $hold_tns $setup_ends $hold_ends $slew $cap]
  }
}

set extracted [eco_figures]
eco_report "$::env(ECO_INPUT) extracted" $extracted
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators

# Above a zero margin, hold at FF below it counts as a miss too.
set hold_margin $::env(ECO_HOLD_MARGIN)
dict with extracted {
  set short [expr {$hold_margin > 0 && $hold < $hold_margin}]
  if {$setup_ends + $hold_ends + $slew + $cap == 0 && !$short} {
    utl::info FLW 962 "eco: $::env(ECO_INPUT) has no miss, nothing written"
    exit
  }
}

# ------------------------------------------------------------------------------
# Layout before repair
# ------------------------------------------------------------------------------

# Threshold voltage flavours share one layout, so a swap between them keeps
# the footprint and the wires.
proc eco_layout {inst} {
  set master [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
  list $master {*}[$inst getLocation] [$inst getOrient]
}

proc eco_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $pins
}

remove_fillers
set layouts [dict create]
foreach inst [$block getInsts] {
  dict set layouts [$inst getName] [eco_layout $inst]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [eco_pins $net]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The router keeps its guides in the database, so the global route can go on
# incrementally from them.
global_route -start_incremental

# The platform bars every xp cell, the hold buffers among them.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]

# Nets that repair changes get placement estimates, and every other net
# keeps its extracted parasitics. Global route estimates stopped repair
# with RSZ-0074 on nets whose routes came from the database.
est::set_parasitics_src placement

# Hold repair reads its margin from HOLD_SLACK_MARGIN.
if {$hold_margin > $::env(HOLD_SLACK_MARGIN)} {
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
}

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

set repaired [eco_figures]
eco_report "$::env(ECO_INPUT) repaired" $repaired

# A round that gains less than 5 ps of worst slack and a tenth of the
# negative slack, and has no slew or capacitance miss, is not worth a
# route.
set gain 0
foreach {worst total} {setup setup_tns hold hold_tns} {
  if {[dict get $repaired $worst] - [dict get $extracted $worst] >= 5.0} { set gain 1 }
  if {[dict get $repaired $total] > 0.9 * [dict get $extracted $total]} { set gain 1 }
}
if {[dict get $extracted slew] + [dict get $extracted cap] > 0} { set gain 1 }
if {!$gain} {
  utl::info FLW 964 "eco: repair gains too little on $::env(ECO_INPUT), nothing written"
  exit
}

# ------------------------------------------------------------------------------
# Placement of new and resized cells
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $layouts $name]} continue
  if {[dict get $layouts $name] ne [eco_layout $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# A net is routed again if it is new, if its pins changed, or if one of its
# cells was added, resized or moved. Every other net keeps its wires.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $layouts $name] && [dict get $layouts $name] eq [eco_layout $inst]} continue
  dict set changed $name 1
}
set touched {}
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set moved 1
      break
    }
  }
  set wire [$net getWire]
  set same [expr {[dict exists $connections $name] && [dict get $connections $name] eq [eco_pins $net]}]
  if {!$moved && $same} {
    if {$wire ne "NULL"} {
      lappend kept $net $wire
    }
    continue
  }
  lappend touched $name
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 963 "eco: [dict size $changed] cells added or changed, [llength $touched] nets to route again"
set listing [open $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_nets.txt w]
puts $listing [join $touched \n]
close $listing

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The incremental global route cut pieces out of the wires of 216 kept nets
# on run 09, among them nets of cells that only changed threshold voltage.
# The kept wires are therefore detached while it runs.
foreach {net wire} $kept {
  $wire detach
}
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
foreach {net wire} $kept {
  $wire attach $net
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
