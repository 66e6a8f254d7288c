# ------------------------------------------------------------------------------
# hpg_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/hpg_top.limits.toml"
design  = "designs/hpg_top.json"
