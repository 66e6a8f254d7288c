# ==============================================================================
# pre_global_place.tcl
# Placement blockage and regions ahead of global placement
# ==============================================================================

source $::env(TOP_FLOW)/east_strip.tcl

set block [ord::get_db_block]
lassign [east_strip $block] west south east north
odb::dbBlockage_create $block $west $south $east $north

# Register port
# The flops of the configuration side and of its compute-side target are
# held in a 24 um square of the control region west of the curve RAM, level
# with its middle, while the placer runs. The 5 ns port budgets then carry
# the distance to the north pins, and the crossing and the capture of the
# held word stay local. A region fence made the placer diverge (GPL-0304,
# GPL-0305).
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set curve_ram $inst
    }
}
set curve_box  [$curve_ram getBBox]
set hold_size  24000
set hold_east  [expr {[$curve_box xMin] - 2000}]
set hold_west  [expr {$hold_east - $hold_size}]
set hold_south [expr {([$curve_box yMin] + [$curve_box yMax] - $hold_size) / 2}]

set row_pitch  540
set flop_pitch 1296
set columns    [expr {$hold_size / $flop_pitch}]
set ::top_held_flops {}
foreach inst [$block getInsts] {
    if {![string match {u_regport.*} [$inst getName]] && ![string match {u_reg_target.*} [$inst getName]]} continue
    set index [llength $::top_held_flops]
    set x [expr {$hold_west + ($index % $columns) * $flop_pitch}]
    set y [expr {$hold_south + ($index / $columns) * $row_pitch}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::top_held_flops $inst
}
puts "Held [llength $::top_held_flops] register port flops in the control region"

# Trigger sampling
# The register that samples refresh_trigger, behind its buffers and reset
# gate, is held 4 um inside the north edge below its pin, because the port
# leaves only 462 ps inside the top.
proc sampling_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[sampling_flops [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

set trigger_pin [[lindex [[$block findBTerm refresh_trigger] getBPins] 0] getBBox]
set trigger_x [expr {([$trigger_pin xMin] + [$trigger_pin xMax]) / 2}]
set trigger_y [expr {[$trigger_pin yMin] - 4000}]
foreach flop [sampling_flops [[$block findBTerm refresh_trigger] getNet] 2] {
    $flop setLocation $trigger_x $trigger_y
    $flop setPlacementStatus FIRM
    puts "Held [$flop getName] below the refresh_trigger pin"
}
