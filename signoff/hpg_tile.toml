# ------------------------------------------------------------------------------
# hpg_tile.toml
# Sign-off configuration of the hardened tile
# ------------------------------------------------------------------------------

include = "signoff/hpg_tile.limits.toml"
design  = "designs/hpg_tile.json"
