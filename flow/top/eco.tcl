# ==============================================================================
# eco.tcl
# Post-route slew, hold and setup repair of the top
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics and constraints
# ------------------------------------------------------------------------------

# The extraction rules hold one corner, so both corners read the same SPEF.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The port budgets count from the mean register arrival on these
# parasitics. The SDC's set_load leaves the annotation stale, so the SPEF
# is read once more after it.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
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

dict with extracted {
  if {$setup_ends + $hold_ends + $slew + $cap == 0} {
    utl::info FLW 962 "eco: $::env(ECO_INPUT) has no miss, nothing written"
    exit
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Threshold voltage flavours share one layout, so a swap between them keeps
# the footprint.
proc eco_layout {inst} {
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}
}

remove_fillers
set layouts [dict create]
foreach inst [$block getInsts] {
  dict set layouts [$inst getName] [eco_layout $inst]
}

# The platform bars every xp cell, the hold buffers among them.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]

# Nets that repair changes get placement estimates, and every other net
# keeps its extracted parasitics.
est::set_parasitics_src placement

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

set repaired [eco_figures]
eco_report "$::env(ECO_INPUT) repaired" $repaired

# A round that gains less than 5 ps of worst slack and a tenth of the
# negative slack is not worth a route.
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
utl::info FLW 963 "eco: [expr {[llength [$block getInsts]] - [dict size $layouts]}] cells added,\
  [llength [$block getInsts]] in all, [llength $locked] held in place"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The detailed router on this database, with the wires of untouched nets
# kept and only the touched nets to route, rose to 416,000 markers in its
# first pass and stopped with DRT-0206 (pins not visited). Every signal wire
# is therefore removed and the whole top routed again from a new global
# route, with all placement but the repaired cells kept.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
