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

<img src="runs/top_14_clean_eco_margin.png" alt="Routed top" width="220">

## Status

Two releases stand (doc/release.rst). Release 1.3, commit 96cbbcc, is
revision 2: the read-only register `SWEEPS` at 0x007 and `ID` 0x4850_4702,
made as an all-layer ECO on release 1.2's final top database, with no pin,
tile or constraint changed (run top_16_rev2_eco). Its sign-off
(`make rev2-signoff`, `signoff/hpg_top_rev2.toml`) ends OPEN with 29
checks passing and only the parasitics check open, as the `tool:` row
`hpg_top_rev2:parasitics` on the same 891 abutment nets. Its frozen table
holds the release's ports, pins, pin order, outline, placement and clock
tree, except the 17 new registers and the 304 removed gates, and its goals
passed: no start cell moved, 555 cells added, 24 of them repair buffers.
Setup is +46.0 ps at SS and hold +10.2 ps at FF, and every own check of
`make rev2-checks` passes. The edit was signed off on a route of all nets,
since the route of only the changed nets did not converge in that run.
`make rev2` is the target that builds revision 2 from a clean checkout
(run top_16_rev2_eco ran its steps one by one), and `make signoff` still
builds release 1.2.

Release 1.2 is commit ef89d29, revision 1. The design is **not
signed off**. `make signoff` was run on a clean checkout of commit 0c83c33,
whose flow equals the release's up to the top's hand-off, with an empty
build folder (run top_15_clean_shared_scripts). It rebuilt both levels as
run top_14_clean_eco_margin: the tile byte for byte as run
tile_10_cut_keepout, which ends its sign-off run with SIGNOFF PASS, also
under `signoff run --release`, and the top with the same placement, wires
and netlist.
The top (210.816 x 542.16 um) ends its run OPEN with 29 checks passing and
one open: parasitics, which stands as a `tool:` row in `signoff/pending`,
and its release run fails on that row alone. The
sign-off command finds 891 loaded nets without parasitics, every one of
them a cascade or scan net between abutted tiles. `make checks-abutment`
shows that each joins two touching tile pins and carries no wire, so the
command has nothing to extract there. Flat timing across the hierarchy
(`make checks-flat`), which times these nets with the tiles' pin loads and
wire capacitance, is the check that stands in. Every project check passes
on the rebuild. The RTL was frozen at commit 06947c3. Two later RTL changes
have a report as their reason: ten scan ports (the equivalence report of
run 09) and one `rst_n` register a tile (the model comparison of run 09).
Both are in commit dd75894.

The top's hand-off holds, besides GDS, netlist, SPEF and SDC, an abstract
LEF with the supplies on their M9 straps and a late and an early Liberty
model at SS, TT and FF. The models carry the top's own OCV, the earliest
and latest clock-to-output and the tiles' clock insertion. `make
handoff-top` holds them within 10 ps of flat timing at the worst port path
of each bus and at the clock insertion, and on the build of
top_14_clean_eco_margin at commit ef89d29 the largest differences were
8.77 ps at SS, 4.80 ps at TT and 2.66 ps at FF. The integration notes,
section 9.4, list what the models leave out.

The table below compares each target of the requirements with the latest
measured figure and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refresh of 2,048 elements | at most 2,112 cycles | 2,060 cycles | bench `workload` | met |
| Cascade in-to-out latency | at most 3 cycles | 2 cycles, every tile | specification, bench | met |
| Tile setup at SS, hold at FF, with 5% OCV | slack at least 0 | +16.0 ps, +19.6 ps (sign-off, func and shift) | tile_10_cut_keepout | met |
| Top setup at SS, hold at FF, with 5% OCV | slack at least 0 | +56.0 ps, +10.1 ps (sign-off, func and shift) | top_14_clean_eco_margin | met |
| Slew, capacitance | Liberty and SDC limits | 0 pins over, worst slew 255.1 ps of 320 | top_14_clean_eco_margin | met |
| SLVT share | at most 28% of cells | tile 9.3%, top's own cells 2.5% | tile_10_cut_keepout, top_14_clean_eco_margin | met |
| Tile clock insertion and skew | at most 350 ps, 80 ps | 103 to 143 ps at SS over every flop, 40 ps | tile_10_cut_keepout | met |
| Root to flop, skew across the hierarchy | at most 595 ps, 100 ps | 499.3 ps, 53.5 ps at SS and 336.6 ps, 39.3 ps at FF (flat, no OCV) | top_14_clean_eco_margin | met |
| Neighbouring tile clock pins | within 20 ps | 6.7 ps | top_14_clean_eco_margin | met |
| Static IR drop at the workload's power | 2% per rail, tile and top added | VDD 0.199% + 0.587% = 0.786%, VSS 0.177% + 0.632% = 0.809% | tile_10_cut_keepout, top_14_clean_eco_margin | met (estimate) |
| Tile models against flat timing | within 10 ps at every tile port | largest 9.0 ps at SS, 6.7 ps at TT, 5.8 ps at FF, both modes | top_14_clean_eco_margin | met |
| Top outline | about 2.5:1, at most 120,000 um2 | 210.816 x 542.16 um, 2.57:1, 114,296 um2 | top_14_clean_eco_margin | met |
| Tile outline | 2:1, at most 3,024 um2 | 77.76 x 38.88 um, 3,023 um2 | tile_10_cut_keepout | met |
| Tile cells | at most 48,000 (estimate 24,000) | 10,352 at synthesis, 12,453 placed | tile_01_synthesis, tile_10_cut_keepout | met |
| Top's own cells | at most 30,000 (estimate 15,000) | 9,477 at synthesis, 11,755 placed | top_14_clean_eco_margin | met |
| Coverage of lines and branches | at least 90% | 100% at both levels | CI | met |
| Mutants caught | 85% of 30, 70% of 20 | tile 30/30, 20/20; top 28/30, 20/20 | CI | met |
| DRC and LVS | clean | both levels clean | tile_10_cut_keepout, top_14_clean_eco_margin | met |
| Parasitics of every loaded net | extracted | 891 abutment nets without wire | top_14_clean_eco_margin | open (`tool:`) |

Power at TT in the workload's refresh window is 4.556 mW a tile and
153.4 mW for the whole top. The sign-off command counts each SRAM macro at
its own Liberty power with the specification's 4 mW (2048x39) or 2 mW
(256x64) added, so the SRAM share of that figure is above the
specification's figures alone. The drop and power figures and every timing
path through an SRAM rest on the SRAM models, which have one typical view,
and are estimates. The narrowest timing margin is hold at FF, +10.1 ps on a
scan path between two of the sequencer's registers (top_14_clean_eco_margin),
which is the margin that the post-route ECO stage restores.

`make signoff` runs the post-route ECO stage (`make top-eco`), which repairs
slew, capacitance, setup and hold on the routed top to a hold margin of
10 ps at FF (`ECO_HOLD_MARGIN`), routes only the nets that it touched and
checks the rules around them after each route. In top_14_clean_eco_margin
it added 17 hold and 8 slew buffers and routed 51 nets again, and hold at FF
rose from +2.6 ps to +10.1 ps.

The first synthesis gave 10,352 tile cells at `SEGMENTS` = 32 and 7,801 at
16, against the planned 24,000. `SEGMENTS` stays at 32, the value nearest
the estimate. The whole design therefore holds about 12 x 12,500 + 11,700
placed cells, about 161,000, well under the 303,000 of the requirements'
estimate, because the estimate was made before the RTL existed and no logic
is added to reach a size.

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
| `make ci` | the test command: model self-tests, proofs, the sign-off function checks of both levels, the tile flow through placement with its checks, the early sign-off of both levels, and revision 2's patch with the lock, design and bench checks of its sign-off configuration |
| `make model-test` | reference model self-tests |
| `make formal formal-fault` | register-port proofs, and their failure on deliberately broken variants |
| `make bench` | every testbench run, with Verilator |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-views`, `make top-gds` | the tile to GDS and its hand-off views, the top to GDS on them |
| `make checks`, `make checks-faults` | the project's own checks, and their failure on bad inputs |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, timing and IR reports) under `build/handoff` |
| `make checks-abutment` | the nets between abutted tiles, which stand in the `tool:` row, and their extraction |
| `make signoff` | rebuild both levels from a clean checkout with the ECO stage, sign both off, run the own checks and write both hand-offs (about 4 hours) |
| `make rev2` | revision 2 from a clean checkout: the release's top database (rebuilt where missing), the patch, its synthesis and cones, the ECO stage to GDS, sign-off, the own checks and the hand-off |
| `make rev2-patch-db`, `make rev2-eco` | the revision 2 edit of the release's final top database, and its route, repair, fill and GDS |
| `make rev2-signoff`, `make rev2-checks`, `make rev2-handoff` | sign-off of revision 2, the own checks on its database and patched design, and its hand-off under `build/handoff/rev2` |
| `make help` | every target |
