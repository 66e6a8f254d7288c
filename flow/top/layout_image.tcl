# ==============================================================================
# layout_image.tcl
# Picture of the top layout
# ==============================================================================

# Cells and macros over the pins, without the supply mesh that would hide
# them.
read_db $::env(TOP_ODB)
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Misc/Instances/Names false} \
    $::env(TOP_IMAGE)
