# ==============================================================================
# tile_checks.tcl
# Constraint, placement and supply checks on the placed tile
# ==============================================================================

# Reads TILE_ODB once and each SDC of TILE_SDCS in a session of its own, since
# constraints cannot be unloaded. Exits non-zero on the first failed group.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set sdc      $::env(TILE_SDC)
set failures {}

proc report_failure {what text} {
  upvar failures failures
  puts "FAIL  $what"
  puts $text
  lappend failures $what
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(WARNING|ERROR) STA-\d+\].*$} $sdc_log]
if {[llength $warnings]} {
  report_failure "[file tail $sdc] reads with warnings" [join $warnings \n]
} else {
  puts "pass  [file tail $sdc] reads cleanly"
}

estimate_parasitics -placement
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -no_output_delay -loops -generated_clocks
}
if {[string trim $setup_log] ne ""} {
  report_failure "check_setup with [file tail $sdc]" $setup_log
} else {
  puts "pass  check_setup with [file tail $sdc]: no unconstrained endpoint, clock or loop"
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

if {[catch {check_placement -verbose} result]} {
  report_failure "check_placement" $result
} else {
  puts "pass  check_placement"
}

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    report_failure "macro [$inst getName]" "not fixed inside the core"
  }
}
puts "pass  $macros macros, each fixed inside the core"

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  report_failure "supply pins off their nets" [join [lrange $floating 0 20] \n]
} else {
  puts "pass  every supply pin on its net"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    report_failure "check_power_grid -net $net" $result
  } else {
    puts "pass  check_power_grid -net $net"
  }
}

if {[llength $failures]} {
  puts "tile_checks: [llength $failures] failed"
  exit 1
}
puts "tile_checks: all passed"
