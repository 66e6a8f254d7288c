# ==============================================================================
# tile_abstract.tcl
# Tile LEF and one timing model from a tile database
# ==============================================================================

set corner  $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# One corner per session, because with several corners loaded every model
# gets the slow clock-to-output.
foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_db $::env(TILE_ODB)

# Clock and wires
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical *clkbuf*]] > 0 || \
    [llength [get_cells -quiet -hierarchical *cts*]] > 0}]
read_sdc flow/top/tile_model.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} { set placed 1; break }
}
if {$placed} {
    estimate_parasitics -placement
}

# Views
if {$::env(ABSTRACT_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
set suffix [string tolower $corner]
write_timing_model -library_name hpg_tile_$suffix -cell_name hpg_tile $out_dir/hpg_tile_$suffix.lib
