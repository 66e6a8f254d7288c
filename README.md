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

<img src="runs/tile_09_trunk_tree.png" alt="Routed tile" width="400">

## Status

The design is **not signed off**. Both levels are routed to GDS and have
been through a whole sign-off run in both modes: the tile (run
tile_09_trunk_tree) ends OPEN on one DRC marker, and the top (run
top_09_clock_trunk, on that tile's views) ends with the misses listed in
`signoff/pending`. The RTL is frozen at commit 06947c3, and every figure
below is of that RTL. Later RTL changes need a reason from a report, a
review or a failing test.

The table below compares each target of the requirements with the latest
measured figure and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refresh of 2,048 elements | at most 2,112 cycles | 2,060 cycles | bench `workload` | met |
| Cascade in-to-out latency | at most 3 cycles | 2 cycles, every tile | specification, bench | met |
| Tile setup at SS, hold at FF, with 5% OCV | slack at least 0 | +15.9 ps, +14.1 ps (sign-off, func and shift) | tile_09_trunk_tree | met |
| Top setup at SS, hold at FF | slack at least 0 | -34.6 ps (40 endpoints), -19.9 ps (2 endpoints) with sign-off's extraction; +11.9 ps at global route | top_09_clock_trunk | open |
| Placed timing at SS, both levels | no worse than -44 ps | tile -14.7 ps, top +1.7 ps after placement repair | tile_03_placed, top_09_clock_trunk | met |
| SLVT share | at most 28% of cells | tile 9.2%, top's own cells 2.3% | tile_09_trunk_tree, top_09_clock_trunk | met |
| Tile clock insertion and skew | at most 350 ps, 80 ps | 104 to 146 ps at SS over every flop, 42 ps | tile_09_trunk_tree | met |
| Root to flop, skew across the hierarchy | at most 595 ps, 100 ps | 501 ps, 69 ps at SS and 343 ps, 46 ps at FF (flat, no OCV) | top_09_clock_trunk | met |
| Neighbouring tile clock pins | within 20 ps | 10.6 ps | top_09_clock_trunk | met |
| Static IR drop at the workload's power | tile 0.5%, top 1.5%, sum 2% | tile 0.20%, top 0.60%, sum 0.78% (VSS) | tile_09_trunk_tree, top_09_clock_trunk | met (estimate) |
| Tile models against flat timing | within 10 ps at every tile port | largest 9.3 ps at SS, 6.7 ps at TT, 5.8 ps at FF, both modes, with the views rewritten from tile run 09 | top_09_tile_models | met |
| Tile cells | at most 48,000 (estimate 24,000) | 10,352 at synthesis, 12,456 placed | tile_01_synthesis, tile_09_trunk_tree | met |
| Top's own cells | at most 30,000 (estimate 15,000) | 9,298 at synthesis, 11,378 placed | top_09_clock_trunk | met |
| Coverage of lines and branches | at least 90% | 100% at both levels | CI | met |
| Mutants caught | 85% of 30, 70% of 20 | tile 30/30, 20/20; top 28/30, 20/20 | CI | met |
| DRC and LVS | clean | tile: LVS clean, 1 DRC marker; top: LVS and DRC clean (the deck's sampled windows) | tile_09_trunk_tree, top_09_clock_trunk | open |

Power at TT in the workload's refresh window is 4.556 mW a tile and
153.5 mW for the whole top, of which 54.7 mW are the twelve tiles and about
92 mW the SRAM macros at the specification's figures. The drop and power figures and every
timing path through an SRAM rest on the SRAM models, which have one typical
view, and are estimates.

The top's misses are small timing misses after detailed routing, which the
flow does not repair, six slew misses, and one failing testbench run on
the final netlist (`startup`) whose cause is not found. One item stands as
a `tool:` row, because the sign-off command cannot serve the design there:
the nets between abutted tiles have no wire to extract. Run 09's scan
stitching rewired tile 0's scan inputs, which the equivalence checks compare
and `[[inserted]]` cannot name. With ten scan ports the stack's chains now
run port to port and the top's flops have chains of their own, so every tile
pin keeps its RTL connection. `equiv` and `rtl` pass on every macro input of
the stitched netlist through global routing, and that row is removed. Run 09
itself predates the change.

The scripted ECO stage (`make top-eco`) repairs the routed top and routes it
again whole. On run 09 its result passed slack at every corner and in both
modes in a partial sign-off run, with 16 slew misses instead of 6. It has had
no whole sign-off run, and it is not yet part of `make signoff`.

The first synthesis gave 10,352 tile cells at `SEGMENTS` = 32 and 7,801 at
16, against the planned 24,000. `SEGMENTS` stays at 32, the value nearest the
estimate. The whole design therefore holds about 12 x 12,500 + 11,400 placed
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
| `make tile-views`, `make top-gds` | the tile to GDS and its hand-off views, the top to GDS on them |
| `make checks`, `make checks-faults` | the project's own checks, and their failure on bad inputs |
| `make signoff` | rebuild both levels from a clean checkout, sign both off and run the own checks (hours) |
| `make help` | every target |
