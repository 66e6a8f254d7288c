# ==============================================================================
# patch_check.tcl
# Revision 2 database edit checked against its start
# ==============================================================================

package require json

set handle [open $::env(PATCH_JSON)]
set patch  [dict get [json::json2dict [read $handle]] patch]
close $handle

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start [[$start_db getChip] getBlock]

read_db $::env(PATCH_DB)
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  incr failures
  utl::warn FLW 932 "rev2 check: $message"
}

proc copied_name {name} {
  if {[string index $name 0] eq "_"} {
    return "rev2$name"
  }
  return "rev2_$name"
}

proc register_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver_count {net} {
  set count [llength [lmap bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue
  }]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr count }
  }
  return $count
}

# ------------------------------------------------------------------------------
# New cells placed
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set new_names {}
set new_registers {}
foreach cell [dict get $patch cells] {
  if {[dict get $cell kind] eq "register"} {
    set name [register_name [dict get $cell name]]
    lappend new_registers $name
  } else {
    set name [copied_name [dict get $cell name]]
  }
  lappend new_names $name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "new cell $name is missing"
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    fail "new cell $name is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "new cell $name lies outside the die"
  }
}
utl::info FLW 933 "rev2 check: [llength $new_names] new cells looked up, [llength $new_registers] of them registers"

# Legality of every cell, the new ones among them
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Start cells kept
# ------------------------------------------------------------------------------

set physical {CORE_SPACER}
set moved 0
set removed {}
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical} continue
  set name [$inst getName]
  set now [$block findInst $name]
  if {$now eq "NULL"} {
    lappend removed $name
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TAP|TIE)} [$master getName]] || [$master getType] ne "CORE"} {
      fail "start cell $name ([$master getName]) was removed"
    }
    continue
  }
  if {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
    incr moved
    fail "start cell $name moved from [$inst getLocation] to [$now getLocation]"
  }
}
utl::info FLW 934 "rev2 check: [llength $removed] start cells removed, $moved moved"

# ------------------------------------------------------------------------------
# Chain 8
# ------------------------------------------------------------------------------

# From scan_entry_8 each flop output must reach exactly one SI or the lockup
# latch, directly or through the hold buffers of the scan links.
proc scan_loads {net lockup} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($inst eq $lockup && $pin eq "D")} {
          lappend found $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set entry  [$block findInst scan_entry_8]
set lockup [$block findInst scan_lockup_8]
set chain {}
if {$entry eq "NULL" || $lockup eq "NULL"} {
  fail "scan_entry_8 or scan_lockup_8 is missing"
} else {
  set net [[$entry findITerm Y] getNet]
  set ended 0
  for {set step 0} {$step < 5000} {incr step} {
    set next [scan_loads $net $lockup]
    if {[llength $next] != 1} {
      fail "chain 8 net [$net getName] reaches [llength $next] scan inputs"
      break
    }
    set inst [lindex $next 0]
    if {$inst eq $lockup} {
      set ended 1
      break
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain 8 does not reach scan_lockup_8"
  }
  foreach name $new_registers {
    if {$name ni $chain} {
      fail "new register $name is not on chain 8"
    }
  }
  utl::info FLW 935 "rev2 check: chain 8 holds [llength $chain] flops from scan_entry_8 to scan_lockup_8"
}

# ------------------------------------------------------------------------------
# Clock of the new registers
# ------------------------------------------------------------------------------

proc clock_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set leaves [dict create]
foreach name $new_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    fail "new register $name is [[$inst getMaster] getName], not a scan flop"
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [clock_root $net] ne "clk"} {
    fail "new register $name is not on an ungated leaf of clk"
    continue
  }
  set se [[$inst findITerm SE] getNet]
  if {$se eq "NULL" || [clock_root $se] ne "scan_en"} {
    fail "new register $name has SE on [expr {$se eq "NULL" ? "no net" : [$se getName]}]"
  }
  dict incr leaves [$net getName]
}
dict for {leaf count} $leaves {
  utl::info FLW 936 "rev2 check: leaf $leaf serves $count new registers"
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Every input pin of a standard cell is on a net with one driver.
set floating 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [driver_count $net] == 0} {
      incr floating
      fail "input [$inst getName]/[[$iterm getMTerm] getName] floats"
    }
  }
}

set listing [open $::env(PATCH_NETS)]
set touched [split [string trim [read $listing]] \n]
close $listing
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "touched net $name is missing"
    continue
  }
  set drivers [driver_count $net]
  if {$drivers != 1} {
    fail "touched net $name has $drivers drivers"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    fail "touched net $name has no load"
  }
}

foreach reconnection [dict get $patch reconnections] {
  set inst [$block findInst [register_name [dict get $reconnection instance]]]
  set net [[$inst findITerm [dict get $reconnection pin]] getNet]
  set to [dict get $reconnection to]
  if {[dict exists $to net] && [$net getName] ne [copied_name [dict get $to net]]} {
    fail "[$inst getName]/[dict get $reconnection pin] is on [$net getName]"
  }
}
utl::info FLW 937 "rev2 check: [llength $touched] touched nets, $floating floating inputs"

if {$failures > 0} {
  utl::error FLW 940 "rev2 check: $failures failures"
}
utl::info FLW 938 "rev2 check: passed"
