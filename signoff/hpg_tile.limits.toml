# ------------------------------------------------------------------------------
# hpg_tile.limits.toml
# Specification limits of the hardened tile
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the 24,000-cell estimate, because synthesis settings alone
# move the count by half.
cells = 48000

# The tile takes 0.5% of the 2% static drop and the top's grid the other 1.5%.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# ==============================================================================
# Clocks by mode
# ==============================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ==============================================================================
# Outline
# ==============================================================================

# 77.76 x 38.88 um at RTL freeze: 2:1, wide east-west, with the row count on
# the 2.16 um stacking grid that comes nearest 58% starting utilization.
[[goal]]
figure = "die_area_um2"
max    = 3024
