# ==============================================================================
# tile_image.tcl
# Layout picture of the placed tile
# ==============================================================================

# The display controls need the GUI, so the picture shows the default layers.
read_db $::env(TILE_ODB)
save_image -resolution 0.08 $::env(TILE_PNG)
exit
