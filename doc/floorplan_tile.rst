===================================
Tile floorplan, clocking and ports
===================================

1 Outline
=========

The tile is a 2:1 rectangle, wide east-west, sized from its synthesized
netlist. The floorplan script (``flow/scripts/tile_floorplan.py``) counts every
flop at the size of its scan twin, adds the lockup latches, one port buffer a
port and the taps, and picks the row count that brings the die nearest 2:1
at 58% utilization of the core. The die height must also be a multiple of
2.16 um (eight rows, or 45 M4 tracks), so that the M4 pins of every tile
stacked at the top lie on the top's tracks. The row count is therefore one
of 4, 12, 20 and so on.

The figures of the first full-size synthesis (``SEGMENTS`` = 32) are listed
below. The floorplan of the delivered tile, run tile_10_cut_keepout, gives
the same figures.

=====================================  ==============
Item                                   Value
=====================================  ==============
Cells after synthesis                  10,352
Flops, each replaced by ``SDFH``       2,123
Clock gates (``ICGx1``)                74
Cell area with scan and port buffers   1,595 um2
Tap and end cap area                   24 um2
Core rows (0.27 um)                    140
Core                                   76.68 x 37.80 um
Die                                    77.76 x 38.88 um
Starting utilization                   55.9%
=====================================  ==============

The core stops two rows short of the north and south die edges and ten sites
short of the west and east edges. The grid generator drops the vias of a rail
that lies on the die edge, and it turns rail ends on the edge into supply pins,
so both margins are needed. With an even row count the outermost rails of the
core are both ``VSS``, and stacked tiles see the same rail order at every
seam.

2 Pins
======

Pins are placed by the floorplan script from the port names, on M4 along the
west and east edges and on M5 along the north and south edges. The table below
gives each group.

==================================  =====  =====  ==========================================
Ports                               Edge   Layer  Position
==================================  =====  =====  ==========================================
``clk``                             west   M4     mid-height, two free tracks either side
``elem_*``, ``rst_n``, ``scan_en``  west   M4     evenly spaced above and below ``clk``
``drive_valid``, ``drive_code``     east   M4     2 um pitch around mid-height
``casc_in_*``                       south  M5     evenly spaced, bit 0 westmost, valid last
``scan_in``                         south  M5     middle of each eighth of the width
``casc_out_*``, ``scan_out``        north  M5     at the x of the south partner
==================================  =====  =====  ==========================================

North and south pins keep three M5 tracks clear of the M5 supply straps, whose
positions the floorplan script and the grid script take from the same setting
(``TILE_M5_STRAPS`` in ``mk/tile.mk``). Because every north pin sits at the x
of its south partner, cascade and scan nets of stacked tiles meet by
abutment.

3 Placement
===========

The element flows west to east and the cascade south to north. Before global
placement each register that takes a port, directly or behind its reset gate,
or that drives a port through buffers, is placed beside its pin and held
there. After global placement the registers are released and legalized with
the rest. The resulting positions are listed below.

=========================  ============================================
Registers                  Position
=========================  ============================================
Cascade input              first two rows inside the south edge
Cascade output             first two rows inside the north edge
E0 and the reset register  1.1 um inside the west edge, at the pin row
E8                         1.1 um inside the east edge, at the pin row
=========================  ============================================

No port register may lie more than 6 um from its pin
(``scripts/check_floorplan.py``). The tile holds no macro.

4 Supply grid
=============

The grid is built by ``flow/scripts/tile_pdn.tcl``. The M6 straps are the
tile's supply pins, which the top reaches from M7. No signal is routed above
M5. The layers are listed below.

=====  ==========  ==============  =====================  =====================
Layer  Direction   Width           Pitch                  Offsets
=====  ==========  ==============  =====================  =====================
M1     horizontal  0.018 um        0.54 um (rails)        0
M2     horizontal  0.018 um        0.54 um (rails)        0
M5     vertical    0.120 um pair   5.40 um, 0.072 space   0.300, 2.100, 3.900 um
M6     horizontal  0.288 um pair   5.40 um, 0.096 space   0.513 um
=====  ==========  ==============  =====================  =====================

The three M5 offsets put a strap pair every 1.8 um. The two inner pairs stop
short of the north and south edges, so the pins keep their tracks. The
tile's share of the static drop is 0.5% of the supply, and the top's grid
takes the other 1.5%. Fed over its M6 pins, the grid of run tile_10 drops
0.380% on ``VDD`` and 0.413% on ``VSS`` in the project's vectorless estimate
at TT (8.3 mW, above the workload's 4.56 mW, ``make tile-ir``), and 0.199%
and 0.177% in the sign-off command's own drop check at the workload's power
(top_14_clean_eco_margin, which rebuilt run tile_10 bit for bit). Run
tile_08, with one pair every 5.4 um, gave 1.11% and 1.13% in the vectorless
estimate, and 0.26% and 0.25% in the sign-off drop check.

5 Scan
======

After the floorplan every flop is replaced by ``SDFH`` of the same drive and
threshold. ``SDFH`` has only ``QN``, so the data path keeps the polarity that
synthesis gave the ``DFFHQN`` it replaces, and each chain segment inverts.
After global placement the flops are sorted by x and split into eight chains
of equal length (265 or 266 flops). Chain ``k`` runs from ``scan_in[k]`` at
the south edge through its strip in bands of four rows, alternating
direction, to a lockup latch (``DLLx1``) and ``scan_out[k]`` at the north
edge. The latch is open while ``clk`` is low, so the next tile may be clocked
up to half a period later than this one. The tile has one clock, so no chain
crosses a clock domain.

6 Clock
=======

``clk`` enters at the middle of the west edge. The cascade output budget
counts from the clock pin rather than from the mean register arrival, so it
limits the insertion of the registers that drive ``casc_out_*``. The table
below derives that limit at SS.

========================================================  ==========
Item                                                      Value
========================================================  ==========
Period                                                    889 ps
Output delay of ``casc_out_*``                            578 ps
Setup uncertainty                                         27 ps
Pin to port, clock included                               284 ps
Flop clock-to-``QN``, inverter and port buffer at SS      129 ps
Largest insertion of the cascade output registers at SS   155 ps
========================================================  ==========

6.1 Tree
--------

The tree is built by ``flow/tile/clock_tree.tcl`` before the stock builder
runs, which is then given the clock port's net alone and adds nothing. Every
flop is three cells below the pin, as listed below.

==========  ===========================  ==========================================
Level       Cell                         Loads
==========  ===========================  ==========================================
Root        ``BUFx16f`` (SLVT)           13 trunks, placed among them
Trunk       ``BUFx16f`` (SLVT)           up to 8 gates or leaf buffers
Leaf        ``ICGx4`` or ``ICGx8DC``     the gate's own flops (``ICGx4`` up to 12,
            (LVT), or ``BUFx12`` (SLVT)  ``ICGx8DC`` up to 28), or 16 free flops
==========  ===========================  ==========================================

A clock gate with more than 28 flops is cloned, and its flops are shared out
among the clones by position. Each cascade register row has a trunk of its
own with a light load, so it is reached 20 to 27 ps before the tree's mean at
SS and 8 to 15 ps before it at FF. That keeps the output side within the
155 ps above and lets the input side meet its -50 ps minimum with a few
delay cells, while the rows stay within the 50 ps planned for every flop. The
sign-off configuration lists the two rows as registers clocked apart for pin
timing. Runs up to tile_08 used the stock tree, which reached the flops about
200 ps after the pin, with an early branch for the cascade rows at 110 ps and
100 ps of spread over all flops.

6.2 Figures
-----------

The figures of run tile_10 are listed below, from ``make tile-clock`` on the
extracted database with derates set to 1, and from the tile views that
``make signoff`` wrote, both in run top_14_clean_eco_margin. The script
fails when the insertion exceeds 350 ps or the spread over every flop
exceeds 50 ps.

===============================  ==============  ==============
Item                             SS              FF
===============================  ==============  ==============
Every flop                       103-143 ps      66-93 ps
Spread over every flop           40 ps           27 ps
Tree paths in the timing views   88-134 ps       60-90 ps
===============================  ==============  ==============

Run tile_09 gave 104-146 ps and 66-95 ps over every flop and 85-132 ps of
tree paths in its SS view.

The timing views give the earliest and the latest register of the tree as
the clock pin's minimum and maximum tree paths, which the top's clock check
reads.

7 Port budgets
==============

Budgets count from the mean clock arrival at the tile's registers
(``at_mean_arrival``), except for ``casc_out_*``, which counts from the clock
pin. The same figures in picoseconds hold in both modes, except for the scan
ports, whose budgets are fractions of the period. The budgets are listed
below.

=========================================  ========  ======  =========  =========  ======
Ports                                      Max       Min     Reference  Driver     Load
=========================================  ========  ======  =========  =========  ======
``casc_in_*``                              578 ps    -50 ps  mean       ``BUFx2``
``casc_out_*``                             578 ps    0 ps    pin                   2 fF
``elem_x``, ``elem_y``, ``elem_r``         520 ps    90 ps   mean       ``BUFx2``
``elem_valid``, ``elem_first``, ``rst_n``  520 ps    -50 ps  mean       ``BUFx2``
``drive_valid``, ``drive_code``            695 ps    0 ps    mean                  4 fF
``scan_in``                                55%       0       mean       ``BUFx2``
``scan_out``                               30%       0       mean                  2 fF
``scan_en`` (shift mode)                   5,000 ps  0       mean       ``BUFx2``
``clk``                                                                 ``BUFx8``
=========================================  ========  ======  =========  =========  ======

All drivers are RVT. The budgets are derived as follows.

* **Cascade.** The requirements fix 578 ps at both ends of the hop, which
  leaves 889 - 578 - 27 = 284 ps inside the tile on each side. The input's
  -50 ps minimum makes the receiving tile carry the hold margin of the hop,
  because the launching and capturing registers sit a few microns apart on
  trees that share nothing. The tile carries it by clocking its input row
  early (section 6.2).
* **Coordinates.** The SRAM gives read data 218 ps after its clock, or 240 ps
  with its 10% derate. The top keeps 280 ps for the wire from the farthest
  SRAM column and its repeaters, which gives 520 ps. The tile keeps
  889 - 520 - 27 = 342 ps for its port buffer and the few microns to E0. The
  minimum is the SRAM's 196 ps less 100 ps of clock spread across the
  hierarchy, rounded down to 90 ps.
* **Strobes and reset.** ``elem_valid``, ``elem_first`` and ``rst_n`` come
  from registers of the top. They share the setup budget of the coordinates
  and the hold rule of the cascade.
* **Drive codes.** The top's drive port has 445 ps of output delay, which
  leaves 889 - 445 - 27 = 417 ps from the E8 register to the top's port. The
  tile takes 167 ps of that (clock-to-``QN`` with derate, an inverter and the
  port buffer) and the east strip 250 ps (15 um of wire, its port buffer and
  the spread between tile and top clocks). The tile's output delay is
  therefore 445 + 250 = 695 ps.
* **Scan.** Shift data comes from the lockup latch of the tile below, which
  opens at half the period, so it arrives by 55% of the period. The minimum
  of 0 allows for a rising-edge register in the top at the start of a chain.
  ``scan_out`` leaves a latch that opens at half the period, so 30% of the
  period is left outside. In shift mode at 10 ns these are 5,500 ps and
  3,000 ps.
* **Scan enable.** ``scan_en`` is held low by case analysis in functional
  mode, and is timed in shift mode, where it must settle within half a
  period. The flow leaves it free at the functional period, with half a
  period of input delay, so that the shift paths get hold repair.

Loads are the neighbour's port buffer over a few microns (2 fF) and, for the
drive codes, the 15 um strip and its buffer (4 fF). The clock's driver is a
leaf buffer of the top's tree.

8 Timing repair
===============

Synthesis and placement work at SS alone. From the clock tree on, the flow
loads SS and FF in one session, so that setup is repaired at SS and hold at
FF. After the tree is built the flow SDC is read again with
``clock_tree_built`` set, so that every port budget counts from the mean
register arrival of each corner, and only then is timing repaired. The
platform bars every ``xp`` cell, and the hold buffers (``HB*``) are released
for this repair. The margins are listed below.

==============  =======  ============================================
Margin          Value    Reason
==============  =======  ============================================
Setup           10 ps    slack lost between placement and extraction
Hold            25 ps    up to 13 ps lost between global and detailed
                         routing, and 4 to 6 ps lost in flat timing at
                         the top
Cascade hold    20 ps    lower bound when cascade inputs give hold for
                         setup, since their kept delay chains lost at
                         most 2.7 ps of hold to routing
==============  =======  ============================================

Most of the hold buffers sit on scan shift paths, which the flow SDC times
at the functional period with ``scan_en`` free. The cascade inputs need
their delay between hold at FF and the 578 ps setup budget at SS. The setup
slack at SS and the hold slack at FF of one input add up to 44 to 56 ps
(run tile_10), and the worst setup and the worst hold of all inputs to about
36 ps. The stock repair fills that window with ``HB4xp67`` in RVT, which is
up to three times slower at SS than at FF, and stalled there, so
``post_cts.tcl`` first adds SLVT delay cells one at a time while the setup
margin holds. One size of delay cell moves an input by about 7 ps at FF and
12 ps at SS. After legalization, each input whose setup slack is below its
hold slack therefore steps its cells down a size while hold stays at or above
the cascade margin.

The delay chains are then marked ``dont_touch`` until the repair after
global routing has run, and ``post_grt.tcl`` removes the mark. Without it,
that repair removed SLVT delay cells to meet its setup margin on an estimate
that is pessimistic at SS and put RVT hold buffers back, which left 14.1 ps
of hold at FF in run tile_09. ``make tile-gds`` ends with ``make
tile-cascade``, which reads the setup and hold slack of every cascade input
at SS and at FF on the extracted database and fails on a negative slack.

9 Routing
=========

Signals are routed on M2 to M5, and the clock on M4 and M5. The router's
iterations are capped at ten. The post-route ECO stage (``make top-eco``)
serves the top alone, so the tile's flow has no stage that clears a marker
left after them. Run tile_10 left none. ASAP7 has no antenna rules in its
technology LEF, so the antenna check finds nothing to judge and no diode is
inserted. Fill cells close every row. Run tile_10 is summarized below.

===============================  ==========
Item                             Value
===============================  ==========
Placed cells                     12,453
Router markers                   0
DRC markers                      0
===============================  ==========

The ASAP7 deck wants 23 nm between the corners of two V1 cuts on adjacent
M2 tracks (V1.S.2). The router knows only the 18 nm cut spacing of the
technology LEF and never checks a cut against a cut of its own net. In run
tile_09 it dropped a pin access cut one track above the ``CLK`` cut inside an
``ICGx8DC`` and 10 nm to its side, 20.6 nm corner to corner. For the
detailed route every V1 inside a cell is therefore covered by an obstruction
9 nm taller at either end (``flow/tile/pre_route.tcl``), so that a router cut
on the next track stays at least 15.6 nm to the side, and ``post_route.tcl``
removes the obstructions before the database is written. Cuts in line on the
next track, which the deck allows at 18 nm, are barred as well.

10 Hand-off views
=================

``make tile-views`` writes the views that the top reads into
``build/tile/views``, and ``make tile-views-write TILE_VIEW_RESULTS=FOLDER``
writes them from any routed tile run without building it. The files are
listed below.

=========================  ============================================
File                       Contents
=========================  ============================================
``hpg_tile.gds``           layout, from ``6_final.gds``
``hpg_tile.lef``           abstract with occupied layers bloated
``hpg_tile_ss.lib``        timing model at SS (0.63 V, 100 C)
``hpg_tile_tt.lib``        timing model at TT (0.70 V, 25 C)
``hpg_tile_ff.lib``        timing model at FF (0.77 V, 0 C)
``hpg_tile.v``             final netlist, without fill and tap cells
``hpg_tile.spef``          parasitics extracted by the flow
``hpg_tile.sdc``           functional constraints as read on the final
                           database
=========================  ============================================

Each Liberty view is measured in an OpenSTA session that holds its corner
alone, because with several corners loaded every view takes the slow
corner's clock-to-output. The clock comes from
``constraints/hpg_tile_views.sdc``, which sets no driving cell, since
``write_timing_model`` would fold it into every arc. ``write_timing_model``
gives the cell, its pin capacitances and the clock tree path arcs that the
top's clock balancing reads. ``flow/tile/views.tcl`` then measures the timing
tables over the axes below, and ``flow/tile/model_tables.py`` puts them in
place of the model's scalar checks and load-only delay tables.

The axes cover what top run 09 presented at the tile pins: data slews of 0.2
to 268 ps (the cascade inputs of tile 0 at SS), clock slews of 9 to 15 ps and
output loads of 0.06 to 1.6 fF.

======================  ==========================================  ===========================
Table                   Index 1, index 2                            Points
======================  ==========================================  ===========================
setup and hold          clock slew, data slew (ps)                  4 to 64, 2 to 320
clock to output         clock slew (ps), output load (fF)           4 to 64, 0.05 to 32
output transition       clock slew (ps), output load (fF)           4 to 64, 0.05 to 32
======================  ==========================================  ===========================

The setup and hold tables hold the tile's own paths with the specification's
5% OCV applied as the top's SDC applies it, late on the data and early on the
capture clock for setup and the reverse for hold. The top derates the
clock-to-output tables itself, so they are measured without derates. A setup
value is the period less the pin's setup slack with an input delay of 0, and a
hold value is the pin's hold slack negated.

Liberty gives one clock-to-output table per pin, edge and transition, and the
top reads it for setup and for hold. The shortest and longest path to one
output differ by 12 to 17 ps at SS, 8 to 12 ps at TT and 6 to 10 ps at FF,
because the library gives every input pin a capacitance range and the timer
takes its low end for the shortest path. The tables hold the mean of the two,
so the error of an output is at most half that spread, in both directions.
