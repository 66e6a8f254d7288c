# Starogard-HPG

Starogard-HPG is the holographic modulation pattern generator of a flat-panel
satcom terminal's beam-steering chip. Twelve identical tiles each take one
antenna element per cycle from their own coordinate SRAM, compute the phase
between the feed wave and the beam wave, turn it into a modulation depth and a
liquid-crystal drive target, and quantize the target to a 6-bit drive code with
error diffusion. The top holds the thirteen SRAM macros, the register port, the
refresh sequencer, the curve blend engine and the cascade source. It is built in
ASAP7 at 1.125 GHz (889 ps) with OpenROAD-flow-scripts, as one hardened tile
(`hpg_tile`) placed twelve times under the top (`hpg_top`).

<img src="runs/tile_08_track_outline.png" alt="Routed tile" width="400">

## Status

The design is **not signed off**. The tile is routed to GDS with its hand-off
views and has been through a whole sign-off run, which ends OPEN. The top is
placed at speed and routed once on the routed tile's views, with routing,
clock and timing misses that are listed in `signoff/pending`; no whole
sign-off run of the top has been made. The RTL of every figure below is that
of commit cd68831. Tile figures come from run tile_08_track_outline on the
flow of commit 736991b, and top figures from run top_07_routed_tile on the
flow of the commit that adds its record.

The table below compares each target of the requirements with the latest
measured figure and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refresh of 2,048 elements | at most 2,112 cycles | 2,060 cycles | bench `workload` | met |
| Cascade in-to-out latency | at most 3 cycles | 2 cycles, every tile | specification, bench | met |
| Tile setup at SS, hold at FF, with 5% OCV | slack at least 0 | +19.3 ps, +6.0 ps (sign-off, func and shift) | tile_08_track_outline | met |
| Top setup at SS, hold at FF | slack at least 0 | -173 ps, -80 ps with sign-off's extraction (-88.2 ps, +10.0 ps at global route); 12 routing markers | top_07_routed_tile | open |
| Placed timing at SS, both levels | no worse than -44 ps | tile -14.7 ps, top -0.8 ps after placement repair | tile_03_placed, top_05_placed | met |
| SLVT share | at most 28% of cells | tile 7.6%, top's own cells 10.0% | tile_08_track_outline, top_07_routed_tile | met |
| Tile clock insertion and skew | at most 350 ps, 80 ps | 183 to 210 ps, 27 ps on the balanced tree at SS; 100 ps over every flop with the early cascade branch | tile_08_track_outline | see note 1 |
| Root to flop, skew across the hierarchy | at most 595 ps, 100 ps | 722 ps, 365 ps at SS on the routed database (no OCV) | top_07_routed_tile | open |
| Static IR drop | 2% a rail, 0.5% in the tile | tile 1.13% (vectorless estimate, not sign-off) | tile_08_track_outline | open |
| Tile models against flat timing | within 10 ps at every tile port | not measured on a routed top | | open |
| Tile cells | at most 48,000 (estimate 24,000) | 10,352 at synthesis, 12,528 placed | tile_01_synthesis, tile_08_track_outline | met |
| Top's own cells | at most 30,000 (estimate 15,000) | 8,687 at synthesis | top_05_placed | met |
| Coverage of lines and branches | at least 90% | 100% at both levels | CI | met |
| Mutants caught | 85% of 30, 70% of 20 | tile 30/30, 20/20; top 28/30, 19/20 | CI | met |

Note 1: the 146 cascade registers of each tile hang on an early branch taken
from the clock port, so that the 578 ps output budget counted from the clock
pin holds. Their offset is listed under `[[timing.offset]]` in the tile's
sign-off configuration. The balanced tree meets the 80 ps skew limit, and the
spread over every flop does not.

The tile ends its sign-off run OPEN: 24 checks pass, and `power` and `ir` are
listed in `signoff/pending`. The workload run clocks `clk` at the rate of
`cfg_clk` while it loads the coordinate SRAMs, so sign-off's period check of
the power workload fails, and no sign-off IR figure exists. The project's own
IR estimate stands in and misses the tile's 0.5% share.

The first synthesis gave 10,352 tile cells at `SEGMENTS` = 32 and 7,801 at
16, against the planned 24,000. `SEGMENTS` stays at 32, the value nearest the
estimate. The whole design therefore holds about 12 x 12,500 + 12,000 placed
cells, well under the 303,000 of the requirements' estimate, because the
estimate was made before the RTL existed and no logic is added to reach a
size.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model and its self-tests |
| `tb/`, `tests/cases/` | self-checking testbench and the cases the model generates for it |
| `formal/` | SymbiYosys proofs of the register-port crossing |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks, floorplan and grid scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `scripts/` | the project's own checks and generators |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs the tools installed on the build machine: `signoff` (the
project's sign-off command, required), OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout and Python 3. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, proofs, the sign-off function checks of both levels, the tile flow through placement with its checks, and the early sign-off of both levels |
| `make model-test` | reference model self-tests |
| `make formal formal-fault` | register-port proofs, and their failure on deliberately broken variants |
| `make bench` | every testbench run, with Verilator |
| `make tile-place`, `make top-place` | each level through placement |
| `make help` | every target |
