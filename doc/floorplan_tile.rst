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
below.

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

=====  ==========  ==============  =====================  ===========
Layer  Direction   Width           Pitch                  Offset
=====  ==========  ==============  =====================  ===========
M1     horizontal  0.018 um        0.54 um (rails)        0
M2     horizontal  0.018 um        0.54 um (rails)        0
M5     vertical    0.120 um pair   5.40 um, 0.072 space   0.300 um
M6     horizontal  0.288 um pair   5.40 um, 0.096 space   0.513 um
=====  ==========  ==============  =====================  ===========

The tile's share of the static drop is 0.5% of the supply, and the top's grid
takes the other 1.5%. With the grid fed over its M6 pins, a vectorless
estimate at TT (8.3 mW, above the workload's 4.72 mW) gives 1.13% on
``VSS`` and 1.11% on ``VDD`` (``make tile-ir``), so the share is not yet
shown to hold.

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

The tree is built by TritonCTS from BUFx12 in LVT, with the clock wire
estimated at the resistance of M5 (``flow/tile/pre_cts.tcl``) and the root
nets on the default routing rule. Before the build the 74 clock gates are
resized from ``ICGx1`` in RVT to ``ICGx4`` in LVT, which takes about 8 ps
off each gated branch. Every gated branch still passes three buffers, the
gate and two more buffers, and the free-running flops get delay buffers at
their root to match, so the tree reaches the flops about 200 ps after the pin
at SS. That is well inside the 350 ps insertion limit but beyond the 155 ps
that the cascade outputs allow.

6.2 Cascade branch
------------------

After the tree is built, the 73 south input registers and the 73 north
output registers of the cascade are moved from their leaf nets to a branch
of their own (``flow/tile/cascade_clock.tcl``). Its buffers are listed below.

==========  =================  =====================================  ======
Level       Cell               Position                               Fanout
==========  =================  =====================================  ======
Root        ``BUFx16f`` (LVT)  beside the clock pin                   2
Trunk       ``BUFx12`` (LVT)   middle of the row, one for each edge   4
Leaf        ``BUFx12`` (LVT)   along the row, at its registers' mean  18-19
==========  =================  =====================================  ======

The branch reaches its registers about 85 ps before the tree's mean at SS
and 49 ps before it at FF. On the input side the early capture leaves the
-50 ps minimum input delay to one or two delay cells. On the tree the inputs
needed more delay at FF than the setup budget at SS could hold, because the
gated and free branches of the tree scale differently between the corners.
Between
two abutted tiles both rows hang on the same kind of branch, so the hop is
timed as within one tree. The sign-off configuration lists the two rows as
registers clocked apart for pin timing. The top must balance its own tree
against the tile's mean arrival, not against the branch.

6.3 Figures
-----------

The figures of the routed tile are listed below, from ``make tile-clock`` on
the extracted database with derates set to 1. The script fails when the
insertion exceeds 350 ps or the skew of the balanced tree exceeds 80 ps.

===============================  ==============  ==============
Item                             SS              FF
===============================  ==============  ==============
Balanced tree, 1,977 flops       183-210 ps      109-125 ps
Skew of the balanced tree        27 ps           16 ps
Cascade branch, 146 flops        110-115 ps      66-71 ps
Spread over all flops            100 ps          59 ps
===============================  ==============  ==============

Sign-off reports the spread over all registers (93 ps) as its clock skew.
The 80 ps limit is held against the balanced tree, and the branch is an
intended offset.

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
Hold            18 ps    up to 13 ps lost between global and detailed
                         routing on paths from the cascade branch
==============  =======  ============================================

Most of the 1,977 hold buffers sit on scan shift paths, which the flow SDC
times at the functional period with ``scan_en`` free.

9 Routing
=========

Signals are routed on M2 to M5, and the clock on M4 and M5. The router's
iterations are capped at ten, and a marker left after them is for an ECO on
the routed database. ASAP7 has no antenna rules in its technology LEF, so
the antenna check finds nothing to judge and no diode is inserted. Fill
cells close every row. The routed tile is summarized below.

===============================  ==========
Item                             Value
===============================  ==========
Placed cells                     12,528
Utilization of the core          64.4%
Signal wire                      50,006 um
Router and DRC markers           0
===============================  ==========

10 Hand-off views
=================

``make tile-views`` writes the views that the top reads into
``build/tile/views``. Each Liberty view is written in a session that holds
one corner, from ``constraints/hpg_tile_views.sdc``, which sets no driving
cell, load, derate or uncertainty. The files are listed below.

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
