# ------------------------------------------------------------------------------
# hpg_top.limits.toml
# Specification limits of the top level
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the 15,000-cell estimate of the top's own logic, because
# synthesis settings alone move the count by half.
cells = 30000

# The top's grid takes 1.5% of the 2% static drop and each tile the other 0.5%.
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 4.0, fakeram_256x64 = 2.0 }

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

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ==============================================================================
# Port budgets in functional mode
# ==============================================================================

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["refresh_trigger"]
modes     = ["func"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = ["drive_*"]
modes     = ["func"]
output_ns = [0.0, 0.445]

# ==============================================================================
# Outline
# ==============================================================================

# About 2.5:1, long south to north: the tile stack, the four SRAM columns, the
# feed channel and the east strip set a width of about 211 um, and the SRAM
# columns a height of about 530 um. The control logic needs a few percent of
# that, so the die stays at or below 120,000 um2.
[[goal]]
figure = "die_area_um2"
max    = 120000

# ==============================================================================
# Throughput
# ==============================================================================

# Cycles from the sampled trigger to the last drive code of one refresh, as the
# workload run prints them (FIGURE refresh_cycles). 2,048 cycles plus fill.
[[goal]]
figure = "bench_refresh_cycles"
max    = 2112
