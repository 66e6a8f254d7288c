# ------------------------------------------------------------------------------
# hpg_top_rev2.toml
# Sign-off configuration of revision 2, an ECO on release 1.2
# ------------------------------------------------------------------------------

include = [
    "signoff/hpg_top.limits.toml",
    "signoff/hpg_top_parts.toml",
    "signoff/hpg_top_rev2_frozen.toml",
]
design  = "designs/hpg_top_rev2.json"

# ==============================================================================
# Build products
# ==============================================================================

# make rev2-sources writes the patched sources that the design file names,
# and make rev2 the ECO database: variant rev2_all, whose first route took
# every net (make rev2-eco-all), or with -D variant=rev2 the route of the
# touched nets alone (make rev2-eco). The frozen table and the ECO's goals
# are written by make rev2-frozen from the edit.
[vars]
variant    = "rev2_all"
tile_views = "build/tile/views"

[files]
synth = "build/top/results/asap7/hpg_top/rev2_synth/1_2_yosys.v"
odb   = "build/top/results/asap7/hpg_top/$variant/6_final.odb"
gds   = "build/top/results/asap7/hpg_top/$variant/6_final.gds"
