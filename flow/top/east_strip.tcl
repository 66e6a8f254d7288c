# ==============================================================================
# east_strip.tcl
# Bounds of the drive buffer strip east of the tiles
# ==============================================================================

proc east_strip {block} {
    set tiles [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "hpg_tile"} continue
        set inst
    }]
    set west  [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] xMax }]]
    set south [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] yMin }]]
    set north [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMax }]]
    set east  [[$block getDieArea] xMax]
    return [list $west $south $east $north]
}
