# ==============================================================================
# post_global_place.tcl
# Drive buffers fenced east, flops released, scan stitched
# ==============================================================================

source $::env(TOP_FLOW)/east_strip.tcl

set block [ord::get_db_block]
lassign [east_strip $block] west south east north
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $west && [$box yMin] == $south} {
        odb::dbBlockage_destroy $blockage
    }
}

set region [odb::dbRegion_create $block drive_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $west $south $east $north

# Each buffer goes level with its own port, so the tile pin, the buffer and
# the port lie on one horizontal line. Detailed placement legalizes them.
set middle [expr {($west + $east) / 2}]
set fenced 0
foreach port [$block getBTerms] {
    if {![string match {drive_*} [$port getName]]} continue
    set port_y [[lindex [$port getBPins] 0] getBBox]
    set port_y [expr {([$port_y yMin] + [$port_y yMax]) / 2}]
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        $region addInst $buffer
        $buffer setLocation $middle $port_y
        incr fenced
    }
}
puts "Fenced $fenced drive buffers into the east strip"

# Held flops go back to the legalizer
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
    }
}

# Scan segments of the top
source $::env(TOP_FLOW)/scan_chains.tcl
