# ------------------------------------------------------------------------------
# hpg_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = ["signoff/hpg_top.limits.toml", "signoff/hpg_top_parts.toml"]
design  = "designs/hpg_top.json"

# ==============================================================================
# Build products
# ==============================================================================

# The routed tile's views. The top's own abstract of a tile database
# (build/top/tile_abstract) serves only while they do not exist.
[vars]
variant    = "base"
tile_views = "build/tile/views"

[files]
synth = "build/top/results/asap7/hpg_top/$variant/1_2_yosys.v"
odb   = "build/top/results/asap7/hpg_top/$variant/6_final.odb"
gds   = "build/top/results/asap7/hpg_top/$variant/6_final.gds"
