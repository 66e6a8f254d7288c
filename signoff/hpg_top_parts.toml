# ------------------------------------------------------------------------------
# hpg_top_parts.toml
# Modes, ports, macros, supply and test logic of the top
# ------------------------------------------------------------------------------

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/hpg_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hpg_top_shift.sdc"]

# ==============================================================================
# Port drivers, loads and shift budgets
# ==============================================================================

# Every input is driven by a x4 buffer. Drive outputs feed serializer flops
# next to their pins, the register port and scan outputs a longer wire.
[[timing.port]]
name   = ["*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["drive_*"]
load_ff = 4

[[timing.port]]
name    = ["reg_*", "scan_out*"]
load_ff = 10

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1]

# In shift mode the functional ports keep their budgets at the 10 ns clocks.
[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["refresh_trigger"]
modes     = ["shift"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = ["drive_*"]
modes     = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 3.0]

# ==============================================================================
# Macros
# ==============================================================================

# The tile views are written from the tile database one corner a session.
[[macro]]
name = "hpg_tile"
lef  = "$tile_views/hpg_tile.lef"
gds  = "build/tile/views/hpg_tile.gds"
lib  = { slow = "$tile_views/hpg_tile_ss.lib", typical = "$tile_views/hpg_tile_tt.lib", fast = "$tile_views/hpg_tile_ff.lib" }

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# ==============================================================================
# Supply
# ==============================================================================

# The workload's refresh window, as for the tile
[power]
workload = "test=workload +period_ns=0.889"
from_ns  = "active_start_ns"
to_ns    = "active_end_ns"

# Bumps sit on the M9 straps of their net, 50 um apart for each net, with VSS
# 25 um from VDD in x and y. Each bump feeds its strap at three points across
# its 16 um pad. A bump whose pad would cross the die edge is left out, which
# ends VDD at y = 486.7 um and VSS at 511.7 um on the 542.16 um die.
[power.sources]
VDD = [
    ["M9", 36.7, 30.7], ["M9", 36.7, 36.7], ["M9", 36.7, 42.7],
    ["M9", 36.7, 80.7], ["M9", 36.7, 86.7], ["M9", 36.7, 92.7],
    ["M9", 36.7, 130.7], ["M9", 36.7, 136.7], ["M9", 36.7, 142.7],
    ["M9", 36.7, 180.7], ["M9", 36.7, 186.7], ["M9", 36.7, 192.7],
    ["M9", 36.7, 230.7], ["M9", 36.7, 236.7], ["M9", 36.7, 242.7],
    ["M9", 36.7, 280.7], ["M9", 36.7, 286.7], ["M9", 36.7, 292.7],
    ["M9", 36.7, 330.7], ["M9", 36.7, 336.7], ["M9", 36.7, 342.7],
    ["M9", 36.7, 380.7], ["M9", 36.7, 386.7], ["M9", 36.7, 392.7],
    ["M9", 36.7, 430.7], ["M9", 36.7, 436.7], ["M9", 36.7, 442.7],
    ["M9", 36.7, 480.7], ["M9", 36.7, 486.7], ["M9", 36.7, 492.7],
    ["M9", 86.7, 30.7], ["M9", 86.7, 36.7], ["M9", 86.7, 42.7],
    ["M9", 86.7, 80.7], ["M9", 86.7, 86.7], ["M9", 86.7, 92.7],
    ["M9", 86.7, 130.7], ["M9", 86.7, 136.7], ["M9", 86.7, 142.7],
    ["M9", 86.7, 180.7], ["M9", 86.7, 186.7], ["M9", 86.7, 192.7],
    ["M9", 86.7, 230.7], ["M9", 86.7, 236.7], ["M9", 86.7, 242.7],
    ["M9", 86.7, 280.7], ["M9", 86.7, 286.7], ["M9", 86.7, 292.7],
    ["M9", 86.7, 330.7], ["M9", 86.7, 336.7], ["M9", 86.7, 342.7],
    ["M9", 86.7, 380.7], ["M9", 86.7, 386.7], ["M9", 86.7, 392.7],
    ["M9", 86.7, 430.7], ["M9", 86.7, 436.7], ["M9", 86.7, 442.7],
    ["M9", 86.7, 480.7], ["M9", 86.7, 486.7], ["M9", 86.7, 492.7],
    ["M9", 136.7, 30.7], ["M9", 136.7, 36.7], ["M9", 136.7, 42.7],
    ["M9", 136.7, 80.7], ["M9", 136.7, 86.7], ["M9", 136.7, 92.7],
    ["M9", 136.7, 130.7], ["M9", 136.7, 136.7], ["M9", 136.7, 142.7],
    ["M9", 136.7, 180.7], ["M9", 136.7, 186.7], ["M9", 136.7, 192.7],
    ["M9", 136.7, 230.7], ["M9", 136.7, 236.7], ["M9", 136.7, 242.7],
    ["M9", 136.7, 280.7], ["M9", 136.7, 286.7], ["M9", 136.7, 292.7],
    ["M9", 136.7, 330.7], ["M9", 136.7, 336.7], ["M9", 136.7, 342.7],
    ["M9", 136.7, 380.7], ["M9", 136.7, 386.7], ["M9", 136.7, 392.7],
    ["M9", 136.7, 430.7], ["M9", 136.7, 436.7], ["M9", 136.7, 442.7],
    ["M9", 136.7, 480.7], ["M9", 136.7, 486.7], ["M9", 136.7, 492.7],
    ["M9", 186.7, 30.7], ["M9", 186.7, 36.7], ["M9", 186.7, 42.7],
    ["M9", 186.7, 80.7], ["M9", 186.7, 86.7], ["M9", 186.7, 92.7],
    ["M9", 186.7, 130.7], ["M9", 186.7, 136.7], ["M9", 186.7, 142.7],
    ["M9", 186.7, 180.7], ["M9", 186.7, 186.7], ["M9", 186.7, 192.7],
    ["M9", 186.7, 230.7], ["M9", 186.7, 236.7], ["M9", 186.7, 242.7],
    ["M9", 186.7, 280.7], ["M9", 186.7, 286.7], ["M9", 186.7, 292.7],
    ["M9", 186.7, 330.7], ["M9", 186.7, 336.7], ["M9", 186.7, 342.7],
    ["M9", 186.7, 380.7], ["M9", 186.7, 386.7], ["M9", 186.7, 392.7],
    ["M9", 186.7, 430.7], ["M9", 186.7, 436.7], ["M9", 186.7, 442.7],
    ["M9", 186.7, 480.7], ["M9", 186.7, 486.7], ["M9", 186.7, 492.7]
]
VSS = [
    ["M9", 11.7, 5.7], ["M9", 11.7, 11.7], ["M9", 11.7, 17.7],
    ["M9", 11.7, 55.7], ["M9", 11.7, 61.7], ["M9", 11.7, 67.7],
    ["M9", 11.7, 105.7], ["M9", 11.7, 111.7], ["M9", 11.7, 117.7],
    ["M9", 11.7, 155.7], ["M9", 11.7, 161.7], ["M9", 11.7, 167.7],
    ["M9", 11.7, 205.7], ["M9", 11.7, 211.7], ["M9", 11.7, 217.7],
    ["M9", 11.7, 255.7], ["M9", 11.7, 261.7], ["M9", 11.7, 267.7],
    ["M9", 11.7, 305.7], ["M9", 11.7, 311.7], ["M9", 11.7, 317.7],
    ["M9", 11.7, 355.7], ["M9", 11.7, 361.7], ["M9", 11.7, 367.7],
    ["M9", 11.7, 405.7], ["M9", 11.7, 411.7], ["M9", 11.7, 417.7],
    ["M9", 11.7, 455.7], ["M9", 11.7, 461.7], ["M9", 11.7, 467.7],
    ["M9", 11.7, 505.7], ["M9", 11.7, 511.7], ["M9", 11.7, 517.7],
    ["M9", 61.7, 5.7], ["M9", 61.7, 11.7], ["M9", 61.7, 17.7],
    ["M9", 61.7, 55.7], ["M9", 61.7, 61.7], ["M9", 61.7, 67.7],
    ["M9", 61.7, 105.7], ["M9", 61.7, 111.7], ["M9", 61.7, 117.7],
    ["M9", 61.7, 155.7], ["M9", 61.7, 161.7], ["M9", 61.7, 167.7],
    ["M9", 61.7, 205.7], ["M9", 61.7, 211.7], ["M9", 61.7, 217.7],
    ["M9", 61.7, 255.7], ["M9", 61.7, 261.7], ["M9", 61.7, 267.7],
    ["M9", 61.7, 305.7], ["M9", 61.7, 311.7], ["M9", 61.7, 317.7],
    ["M9", 61.7, 355.7], ["M9", 61.7, 361.7], ["M9", 61.7, 367.7],
    ["M9", 61.7, 405.7], ["M9", 61.7, 411.7], ["M9", 61.7, 417.7],
    ["M9", 61.7, 455.7], ["M9", 61.7, 461.7], ["M9", 61.7, 467.7],
    ["M9", 61.7, 505.7], ["M9", 61.7, 511.7], ["M9", 61.7, 517.7],
    ["M9", 111.7, 5.7], ["M9", 111.7, 11.7], ["M9", 111.7, 17.7],
    ["M9", 111.7, 55.7], ["M9", 111.7, 61.7], ["M9", 111.7, 67.7],
    ["M9", 111.7, 105.7], ["M9", 111.7, 111.7], ["M9", 111.7, 117.7],
    ["M9", 111.7, 155.7], ["M9", 111.7, 161.7], ["M9", 111.7, 167.7],
    ["M9", 111.7, 205.7], ["M9", 111.7, 211.7], ["M9", 111.7, 217.7],
    ["M9", 111.7, 255.7], ["M9", 111.7, 261.7], ["M9", 111.7, 267.7],
    ["M9", 111.7, 305.7], ["M9", 111.7, 311.7], ["M9", 111.7, 317.7],
    ["M9", 111.7, 355.7], ["M9", 111.7, 361.7], ["M9", 111.7, 367.7],
    ["M9", 111.7, 405.7], ["M9", 111.7, 411.7], ["M9", 111.7, 417.7],
    ["M9", 111.7, 455.7], ["M9", 111.7, 461.7], ["M9", 111.7, 467.7],
    ["M9", 111.7, 505.7], ["M9", 111.7, 511.7], ["M9", 111.7, 517.7],
    ["M9", 161.7, 5.7], ["M9", 161.7, 11.7], ["M9", 161.7, 17.7],
    ["M9", 161.7, 55.7], ["M9", 161.7, 61.7], ["M9", 161.7, 67.7],
    ["M9", 161.7, 105.7], ["M9", 161.7, 111.7], ["M9", 161.7, 117.7],
    ["M9", 161.7, 155.7], ["M9", 161.7, 161.7], ["M9", 161.7, 167.7],
    ["M9", 161.7, 205.7], ["M9", 161.7, 211.7], ["M9", 161.7, 217.7],
    ["M9", 161.7, 255.7], ["M9", 161.7, 261.7], ["M9", 161.7, 267.7],
    ["M9", 161.7, 305.7], ["M9", 161.7, 311.7], ["M9", 161.7, 317.7],
    ["M9", 161.7, 355.7], ["M9", 161.7, 361.7], ["M9", 161.7, 367.7],
    ["M9", 161.7, 405.7], ["M9", 161.7, 411.7], ["M9", 161.7, 417.7],
    ["M9", 161.7, 455.7], ["M9", 161.7, 461.7], ["M9", 161.7, 467.7],
    ["M9", 161.7, 505.7], ["M9", 161.7, 511.7], ["M9", 161.7, 517.7]
]

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "Each reset is asserted asynchronously and released through the two-stage hpg_reset_sync of its own domain."

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "With test_mode high the reset synchronizers pass each reset straight through, and both resets are held inactive while the chains shift."

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regport.cross_req*", "u_cfg_reset_sync.stage_2*"]
gated_by = ["unit_rst_n*"]
reason   = "The register port request level and the synchronized configuration reset each enter the compute domain through a two-flip-flop hpg_sync, cleared by the compute reset at the tap depth."

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_target.cross_ack*"]
gated_by = ["cfg_port_rst_n*"]
reason   = "The acknowledge level enters the configuration domain through a two-flip-flop hpg_sync, cleared by the register port's reset, the synchronized configuration reset registered once more."

[[crossing]]
scheme = "qualified"
from   = ["u_regport.cross_write*", "u_regport.cross_addr*", "u_regport.cross_wdata*"]
reason = "Held in configuration-domain registers while the request is high, and captured by the compute side only once its synchronized request is high."

[[crossing]]
scheme = "qualified"
from   = ["u_reg_target.cross_rdata*"]
reason = "Held in a compute-domain register while the acknowledge is high, and captured by the configuration side when its synchronized acknowledge rises."

# ==============================================================================
# Test logic
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in[8]", "scan_in[9]", "scan_out[8]", "scan_out[9]"]
stage  = "layout"
reason = "The top's own flops are stitched after global placement into chain 8 (clk) and chain 9 (cfg_clk), which connects scan_in[8] and scan_in[9], unread in the RTL, and drives scan_out[8] and scan_out[9], tied low in the RTL, from lockup latches. Chains 0 to 7 keep the connections of the RTL, with hold delay cells on the scan_in nets."

# ==============================================================================
# Allowed structures
# ==============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Chains 8 and 9 each end in a lockup latch on their own clock, so that scan_out[8] and scan_out[9] may be sampled later than the last top flop is clocked."
