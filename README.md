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

<img src="runs/top_18_abutment_straps.png" alt="Routed top" width="220">

## Status

Release 1.5 (commit ca06556) is signed off: both levels end their
sign-off with SIGNOFF PASS (the top in run top_18_abutment_straps, the
tile in top_17_rtl_mends on the same tile database), and both pass the
release bars (`signoff run --release`) in run top_18_abutment_straps. It is release 1.4 (revision 2 with three mends
of the top RTL, laid out anew from the sources by `make signoff` in run
top_17_rtl_mends) with one change to the top's final database: the 891
cascade and scan nets between abutted tiles, which join two tile pins whose
shapes touch and so get no wire from the router, now carry a strap each.
The strap lies on the pins' layer inside the two pin shapes, so it adds no
metal, and the top's extraction then carries every loaded net.
`make checks-abutment` holds each strap inside its pins and finds each such
net in the top's SPEF with both pins.

Revision 2 adds the read-only register `SWEEPS` at 0x007 and reads `ID` as
0x4850_4702. It was first made as an all-layer ECO on release 1.2's final
top database and released as 1.3. Its RTL, testbench and model changes are
now part of the sources. The ECO's patch, make targets, scripts and sign-off
configuration are kept under `eco/rev2`, outside the build and CI, and run
at commit 4f16ca7.

The three mends of release 1.4 are listed below. The release notes give
what each changes at the ports.

| Fault in release 1.3 | Mend | Test that fails without it |
|---|---|---|
| With `SEGMENTS` = 16 the tiles selected segment and fraction for 32 | the tiles take the top's `SEGMENTS`, and the netlist keeps `hpg_tile` | `make bench16`, bench run `segments` |
| While sweep starts came 8 or fewer cycles apart, `ARMED` stayed set and a waiting update stalled | `ARMED` falls in cycle s + 10 after the sweep start that performs the exchange, whatever starts follow | bench run `armed` |
| A configuration reset just before the edge that takes a request could pass on a torn request | the register port takes the synchronized reset one `cfg_clk` register later | `make checks-reset-domains` |

The table below compares each target of the requirements with the latest
measured figure and the run that gave it. Run top_18_abutment_straps signed
off and checked the layout of run top_17_rtl_mends with the straps added,
and read the same figures.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refresh of 2,048 elements | at most 2,112 cycles | 2,060 cycles | bench `workload` | met |
| Cascade in-to-out latency | at most 3 cycles | 2 cycles, every tile | specification, bench | met |
| Tile setup at SS, hold at FF, with 5% OCV | slack at least 0 | +16.0 ps, +19.6 ps (sign-off, func and shift) | tile_10_cut_keepout, top_18_abutment_straps | met |
| Top setup at SS, hold at FF, with 5% OCV | slack at least 0 | +48.8 ps, +9.8 ps (sign-off, func and shift) | top_18_abutment_straps | met |
| Slew, capacitance | Liberty and SDC limits | 0 pins over, worst slew 252.5 ps of 320 | top_18_abutment_straps | met |
| SLVT share | at most 28% of cells | tile 9.3%, top's own cells 2.9% | tile_10_cut_keepout, top_18_abutment_straps | met |
| Tile clock insertion and skew | at most 350 ps, 80 ps | 103 to 143 ps at SS over every flop, 40 ps | tile_10_cut_keepout | met |
| Root to flop, skew across the hierarchy | at most 595 ps, 100 ps | 502.0 ps, 67.2 ps at SS and 344.8 ps, 44.2 ps at FF (flat, no OCV) | top_18_abutment_straps | met |
| Neighbouring tile clock pins | within 20 ps | 13.9 ps | top_18_abutment_straps | met |
| Static IR drop at the workload's power | 2% per rail, tile and top added | VDD 0.199% + 0.587% = 0.786%, VSS 0.177% + 0.633% = 0.809% | tile_10_cut_keepout, top_18_abutment_straps | met (estimate) |
| Tile models against flat timing | within 10 ps at every tile port | largest 9.0 ps at SS, 6.7 ps at TT, 5.7 ps at FF, both modes | top_18_abutment_straps | met |
| Top outline | about 2.5:1, at most 120,000 um2 | 210.816 x 542.16 um, 2.57:1, 114,296 um2 | top_18_abutment_straps | met |
| Tile outline | 2:1, at most 3,024 um2 | 77.76 x 38.88 um, 3,023 um2 | tile_10_cut_keepout | met |
| Tile cells | at most 48,000 (estimate 24,000) | 10,352 at synthesis, 12,453 placed | tile_01_synthesis, tile_10_cut_keepout | met |
| Top's own cells | at most 30,000 (estimate 15,000) | 9,624 at synthesis, 11,682 placed | top_17_rtl_mends | met |
| Coverage of lines and branches | at least 90% | 100% at both levels | top_18_abutment_straps | met |
| Mutants caught | 85% of 30, 70% of 20 | tile 30/30, 20/20; top 28/30, 20/20 | top_18_abutment_straps | met |
| DRC and LVS | clean | both levels clean | tile_10_cut_keepout, top_18_abutment_straps | met |
| Parasitics of every loaded net | extracted | 13,143 of 13,143 at SS, TT and FF, the 891 nets between abutted tiles by their straps | top_18_abutment_straps | met |

Power at TT in the workload's refresh window is 4.556 mW a tile and
153.2 mW for the whole top. The sign-off command counts each SRAM macro at
its own Liberty power with the specification's 4 mW (2048x39) or 2 mW
(256x64) added, so the SRAM share of that figure is above the
specification's figures alone. The drop and power figures and every timing
path through an SRAM rest on the SRAM models, which have one typical view,
and are estimates. The narrowest timing margin is hold at FF, +9.8 ps from
the `refresh_trigger` port (top_17_rtl_mends). The post-route ECO stage
repairs hold to 10 ps against the flow's own constraints, and read +10.1 ps
there.

`make signoff` runs the post-route ECO stage (`make top-eco`), which repairs
slew, capacitance, setup and hold on the routed top to a hold margin of
10 ps at FF (`ECO_HOLD_MARGIN`), routes only the nets that it touched and
checks the rules around them after each route. After its last route it
lays the straps between abutted tiles (`make top-eco-finish`, which also
writes the final report and GDS). In top_17_rtl_mends it
changed 16 cells and routed 37 nets again, and hold at FF rose from +8.4 ps
to +10.1 ps. Its route of those nets needed all 8 of its attempts, because
corner spacing against held wires clears slowly (see the run record).

The first synthesis gave 10,352 tile cells at `SEGMENTS` = 32 and 7,801 at
16, against the planned 24,000. `SEGMENTS` stays at 32, the value nearest
the estimate, and the tile is hardened at 32. The testbench runs at 16 as
well (`make bench16`). The whole design holds about 12 x 12,500 + 11,700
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
| `eco/rev2/` | the revision 2 ECO of release 1.3, kept outside the build (it runs at commit 4f16ca7) |

## Tools

The flow needs the tools installed on the build machine: `signoff` (the
project's sign-off command, required), OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout and Python 3. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, proofs, the reset-domain check, the bench at 16 segments, the sign-off function checks of both levels, the tile flow through placement with its checks, the early sign-off of both levels |
| `make model-test` | reference model self-tests |
| `make formal formal-fault` | register-port proofs, and their failure on deliberately broken variants |
| `make bench`, `make bench16` | every testbench run with Verilator, at 32 segments and at 16 |
| `make checks-reset-domains` | the fan-out of each synchronized reset in the top RTL, and with `-fault` its failure on a bad input |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-views`, `make top-gds` | the tile to GDS and its hand-off views, the top to GDS on them |
| `make top-eco`, `make top-eco-finish` | the top's post-route ECO stage, and its last part alone: straps between abutted tiles, final report and GDS, rule and timing checks |
| `make checks`, `make checks-faults` | the project's own checks, and their failure on bad inputs |
| `make top-boundary` | the nearest metal of the final top to each die edge, layer by layer, for a block placed against it |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, timing and IR reports) under `build/handoff` |
| `make handoff-faults` | the readback checks of the top's hand-off on 14 broken copies of its abstract and SS model, each of which must fail |
| `make checks-abutment` | the straps of the nets between abutted tiles, inside their pins, and their extraction |
| `make signoff` | rebuild both levels from a clean checkout with the ECO stage, sign both off, run the own checks and write both hand-offs (about 3 hours) |
| `make help` | every target |

The revision 2 ECO's targets (`make rev2` and its steps) are not part of
this checkout's build. They run at commit 4f16ca7, and their files are kept
under `eco/rev2`.
