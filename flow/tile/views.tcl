# ==============================================================================
# views.tcl
# Tile hand-off views from the final database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set views $::env(TILE_VIEWS)
set view  $::env(TILE_VIEW)

# ------------------------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------------------------

if {$view ne "abstract"} {
  set suffix [dict get {WC ss TC tt BC ff} $view]
  read_sdc $::env(HPG_ROOT)/constraints/hpg_tile_views.sdc
  write_timing_model -library_name hpg_tile_$suffix -cell_name hpg_tile $views/hpg_tile_$suffix.lib
  exit
}

# ------------------------------------------------------------------------------
# Abstract and constraints
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/hpg_tile.lef

set ::clock_tree_built 1
read_sdc $::env(HPG_ROOT)/constraints/hpg_tile_func.sdc
write_sdc -no_timestamp $views/hpg_tile.sdc
