# ------------------------------------------------------------------------------
# hpg_tile.toml
# Sign-off configuration of the hardened tile
# ------------------------------------------------------------------------------

include = "signoff/hpg_tile.limits.toml"
design  = "designs/hpg_tile.json"

[vars]
variant = "base"

[files]
synth = "build/tile/results/asap7/hpg_tile/$variant/1_2_yosys.v"
odb   = "build/tile/results/asap7/hpg_tile/$variant/6_final.odb"
gds   = "build/tile/results/asap7/hpg_tile/$variant/6_final.gds"

# The testbench runs the whole top, so its memories need their entries here.
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# ==============================================================================
# Power
# ==============================================================================

# The workload loads the coordinates through the register port with the
# compute clock at speed, and refreshes between these two figures.
[power]
workload = "test=workload +period_ns=0.889"
from_ns  = "active_start_ns"
to_ns    = "active_end_ns"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/hpg_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hpg_tile_shift.sdc"]

# ==============================================================================
# Port budgets
# ==============================================================================

# The clock comes from a leaf buffer of the top's tree.
[[timing.port]]
name   = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

# Cascade hop between abutted tiles, with the hold delay carried by the
# receiving tile.
[[timing.port]]
name      = ["casc_in_*"]
input_ns  = [-0.05, 0.578]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["casc_out_*"]
output_ns = [0.0, 0.578]
against   = "pin"
load_ff   = 2

# Coordinate SRAM read data: 218 ps clock-to-output with its 10% derate, and
# the wire from the SRAM column.
[[timing.port]]
name      = ["elem_x*", "elem_y*", "elem_r*"]
input_ns  = [0.09, 0.52]
driver    = "BUFx2_ASAP7_75t_R"

# Sequencer strobes and the reset pipeline, from registers of the top.
[[timing.port]]
name      = ["elem_valid", "elem_first", "rst_n"]
input_ns  = [-0.05, 0.52]
driver    = "BUFx2_ASAP7_75t_R"

# The top's 445 ps of drive output delay, plus the east strip's 250 ps of the
# 417 ps from the tile's register to the top's port.
[[timing.port]]
name      = ["drive_*"]
output_ns = [0.0, 0.695]
load_ff   = 4

# Scan data from the lockup latch of the tile below, which opens at half the
# period, in both modes.
[[timing.port]]
name       = ["scan_in*"]
input_pct  = [0, 55]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0, 30]
load_ff    = 2

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"

# ==============================================================================
# Clock offsets
# ==============================================================================

# The cascade output budget counts from the clock pin. Each cascade register
# row has its own lightly loaded trunk of the clock tree, which reaches it 20
# to 27 ps before the tree's mean at SS and 8 to 15 ps at FF, so that the
# output side meets its budget and the input side its -50 ps minimum against
# the mean.
[[timing.offset]]
name   = ["u_cascade.south_*", "u_cascade.casc_out_*"]
reason = "cascade rows on their own early trunks for the output budget that counts from the clock pin"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for SDFH and stitches eight chains after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain leaves the tile through a lockup latch, so that the next tile may be clocked later"

# ==============================================================================
# Committed views
# ==============================================================================

# The tile's LEF and Liberty views are committed under views/hpg_tile at
# release, each under a first line that names its generator. The hand-off
# (make handoff-tile, which make signoff runs before sign-off) writes the
# rebuilt copies with the same first line.
[[rebuilt]]
committed = "views/hpg_tile/hpg_tile.lef"
built     = "build/handoff/tile/hpg_tile.lef"

[[rebuilt]]
committed = "views/hpg_tile/hpg_tile_*.lib"
built     = "build/handoff/tile/hpg_tile_*.lib"
