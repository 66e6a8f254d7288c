=====================================================
Starogard-HPG top level floorplan, clocks and budgets
=====================================================

1 Floorplan
===========

The top level is a rectangle 210.816 um wide and 542.160 um tall (2.57:1),
long from south to north. The twelve tiles are stacked in one column that
abuts from tile 0 in the south to tile 11 in the north, so that the cascade
and scan pins of neighbouring tiles meet without wires. The twelve coordinate
SRAMs lie west of the stack in four columns of three. The curve SRAM stands
under them on the south edge, with the control region beside it and the
feed channel between the SRAMs and the stack. A strip east of the stack holds
only the drive port buffers.

The floorplan script (``flow/top/floorplan.py``) reads the tile and SRAM sizes
from the synthesized database and places every macro, row and pin from them,
so the figures below follow the tile view in use.

1.1 Die size
------------

The die is set by the column west of the stack. The four SRAM columns and the
feed channel fill the 116.64 um beside the stack, so the curve SRAM (42 um
tall) stands under the SRAM array, and the two together are 542.104 um tall.
The stack of 466.56 um is shorter. It starts at the south band, beside the
control region, and the 54 um that it leaves lie between tile 11 and the
north band. The table lists the derivation for the routed tile of 77.76 x
38.88 um. Horizontal figures are rounded up to 0.432 um (eight sites and nine
M5 tracks) and vertical ones to 2.16 um (eight rows and 45 M4 tracks), except
the SRAM rows and the tile pitch, which sit on the 0.048 um M4 pitch.

=======================  ================  =============================================
Item                     Size (um)         Derivation
=======================  ================  =============================================
Tile                     77.76 x 38.88     tile view, 144 rows
Tile pitch               38.88             tile height rounded up to the M4 pitch
Tile stack               77.76 x 466.56    12 tiles
SRAM array               96.32 x 500.008   4 x 20.33 and 3 channels of 5.0, 3 x 166.6
                                           and 2 gaps of 0.104
Curve SRAM               16.72 x 42.0      on the south edge, 0.096 under the array
West column              542.104           42.0 + 0.096 + 500.008
Feed channel             20.32             SRAM array to tile stack
East strip               16.416            drive port buffers
Die width                210.816           96.32 + 20.32 + 77.76 + 16.416
Die height               542.160           west column rounded up to 2.16
South band               10.8              under the stack, where tile 0 starts
North band               10.8              under the north edge, from 531.36
Tile 11 to north edge    64.8              542.16 - 10.8 - 466.56
Die area                 114,296 um2       at most 120,000 um2
=======================  ================  =============================================

The aspect ratio is 2.57:1. A die of 2.5:1 at this height would be 216.9 um
wide, and the extra width would hold nothing. The project's floorplan check
(``make top-floorplan-check``, in CI) accepts 2.375:1 to 2.70:1, from 2.5:1
less 5% to the height of 568.08 um that the plan allows, and a die
area of at most 120,000 um2. It must fail on a copy of the floorplan with the
604.8 um height of run 09 (``make top-floorplan-fault``).

The control region is the band under the SRAM array, from the stack west to
the register port. It is sized from the own logic that run 09 placed in its
control region and south band, at 50% utilization, which leaves room for the
growth of about 8% that run 09 showed from placement to routing. The table
gives the derivation.

=======================  ================  =============================================
Item                     Size              Derivation
=======================  ================  =============================================
Own logic, run 09        1,120 um2         placed cells of run 09 in its control region
                                           (1,048 um2) and south band (71 um2)
Rows                     2,240 um2         1,120 um2 at 50%
Row height               39.556 um         42.096 to the array, less the 2.0 um macro
                                           halo and the two rows on the die edge
Row width                56.63 um          2,240 / 39.556
Curve SRAM               20.72 um          16.72 and its 2.0 um halo on both sides
Width                    77.76 um          56.63 + 20.72 = 77.35, west edge rounded
                                           down to the 0.432 um grid
Rows built               2,217 um2         after the cut around the curve SRAM
=======================  ================  =============================================

Run fp4 placed 877 um2 of the own logic in the control region (40.5% with
the taps) and 269 um2 next to it in the feed channel beside tiles 0 and 1,
towards the cascade pins of tile 0. After the clock tree and the repairs of
global routing the control region holds 940 um2 (43.4%).

A stack that ends one north band under the north edge, with the spare height
under tile 0, centres each SRAM row within 17 um of the four tiles that it
serves, against 37 to 59 um with the stack at the south band. It was built as
run fp3 and put the hub of tiles 0 to 2 about 100 um north of the control
region's registers. Their taps then needed a second repeater, the balancing
put three delay buffers ahead of every tile pin instead of one, and the root
to the latest register took 581.3 ps at SS at global route against 514.3 ps
in run fp4 and the limit of 595 ps. The stack therefore starts at the south
band.

In run 09 the control region was two tiles tall (77.76 um) over the whole
width under the SRAM array, and its rows held about ten times the own logic.
The rest of run 09's own logic, 383 um2 in the feed channel and 45 um2 in the
north band and the east strip, keeps its place beside the SRAMs and pins.

The tiles are stacked at their height rounded up to the M4 pitch, so that the
west and east M4 pins of every tile lie on the top's tracks. The tile of
38.88 um is 810 tracks high, so the tiles abut. An earlier tile of 38.34 um
(798.75 tracks) left nine of the twelve tile clock pins without router
access. The router gives the cascade and scan nets between neighbouring
tiles no wire, because their M5 pins touch at the shared edge. The
post-route stage lays one strap on each, inside the two pin shapes, so that
the top's extraction carries them (Starogard-HPG integration notes, section
11.4).

1.2 Macros
----------

Every macro is placed and fixed by the script. The tiles keep orientation R0,
and the SRAMs are mirrored about the y axis (MY) so that their pins, all on
the west edge of the LEF, face east towards the tiles. The table gives the lower
left corner of each macro.

=======================  ===========  ===========================  ===========
Instance                 Macro        Location (um)                Orientation
=======================  ===========  ===========================  ===========
``g_tile[k].u_tile``     hpg_tile     116.640, 10.8 + 38.88k       R0
``g_coord[k]`` SRAM      2048x39      25.33c, 42.096 + 166.704r    MY
``u_curve_ram`` SRAM     256x64       69.552, 0.0                  MY
=======================  ===========  ===========================  ===========

The coordinate SRAM of tile ``k`` is in row ``r = k / 4`` (integer division,
from the south) and column ``c = 3 - k mod 4`` (from the west), so each row of
four SRAMs serves four consecutive tiles and the lowest of them takes the
column nearest the stack. Each SRAM row is centred 37 to 59 um north of the
four tiles that it serves (83 to 106 um in run 09). The channels between SRAM
columns are 5.0 um wide and carry no rows. The rows of SRAMs stand 0.104 um
apart, because the lowest read data pin (``rd_out[0]``) lies on the south edge
of the SRAM and breaks the M4 spacing to an SRAM that abuts it. Signals of the
western columns cross the SRAMs on M5 to M7, which the SRAM LEF leaves free.

The curve SRAM stands on the south edge under the two eastern SRAM columns,
30 um west of the stack, with its pins facing the blend logic between it and
the feed channel. The top row of SRAMs ends 0.056 um under the north edge.

The SRAM read data goes straight to the tile's west pins through the feed
channel. The shared address, write enable and write data nets fan out from
the sequencer to a register copy for each SRAM row, which the placer puts in
the feed channel beside its row.

1.3 Pins
--------

Pins are placed by the script on M4 on the east and west edges and on M5 on
the north and south edges. The table lists each group and its position.

======  ===========================================  ==========================================
Edge    Ports                                        Position
======  ===========================================  ==========================================
East    ``drive_valid[k]``, ``drive_code[6k+5:6k]``  level with the drive pins of tile ``k``
West    ``clk``, ``rst_n``, ``scan_en``,             3.84 um apart at the middle of the
        ``test_mode``                                control region, ``clk`` at 21.024 um
North   ``scan_out[7:0]``                            above the ``scan_out`` pins of the stack
North   ``refresh_trigger``                          above the middle of the feed channel,
                                                     at 106.336 um
North   ``cfg_clk``, ``cfg_rst_n``, ``reg_*``        0.96 um apart from 105.36 um westwards,
                                                     over the feed channel and SRAM
                                                     columns 1 to 3 (28.58 to 105.38 um)
South   ``scan_in[7:0]``                             below the ``scan_in`` pins of the stack
South   ``scan_in[8]``, ``scan_out[8]``              0.96 um apart under the control region
                                                     east of the curve SRAM, at 100.608 um
South   ``scan_in[9]``, ``scan_out[9]``              0.96 um apart under the register port,
                                                     at 53.52 um
======  ===========================================  ==========================================

The register port pins sit west of ``refresh_trigger``, so that their nets run
south over the SRAM array and the feed channel to the control region. The
array reaches the north edge, so their port buffers stand in the feed channel
rows. A trial with these pins over the north band above the stack (run
fp2) failed in global routing: repair buffered the ``reg_rdata`` nets of the
eastern pins up the east strip, and 27 of them then crossed the stack
eastwards, where the tiles leave no horizontal layer (3,425 overflows on M2
and M4).

1.4 Rows and keep-outs
----------------------

Rows are created only in the control region, the feed channel, the south
band, the east strip and the north band. The channels between SRAM columns
and the die between tile 11 and the north band (94.2 x 54.0 um over the
stack and the east strip) have no rows, so that the own logic stays in and
beside the region sized for it. The outermost two rows at the north and
south die edges are left out, because a rail on the die edge loses its vias.
Rows are cut 2 um from every macro edge, which leaves every row segment
beside a macro at least 14 um long, and taps are placed every 25 um with an
end cap at each row end.

The east strip is kept free by a hard blockage during global placement. After
it, the strip becomes an exclusive region that holds the 84 drive port
buffers, each moved level with its own port before detailed placement.

The flops of ``u_regport`` and ``u_reg_target`` are held in a 24 um square of
the control region, 2 um west of the curve SRAM and level with its middle,
while global placement runs. The register port crossing and the capture of
its held word are then local, and the 5 ns budgets of the ``reg_*`` ports
carry the 530 um to the north pins. The register that samples
``refresh_trigger`` is held 4 um inside the north edge below its pin in the
same way, so that the 462 ps of the port cover only the pin to the first
register.

Global placement runs at a target density of 0.75, because at 0.55 the placer
spread the blend logic of run 06 over the control region and its deepest
paths lost about 700 ps to wire.

1.5 Routing layers
------------------

Signals route on M2 to M7. The tile view obstructs M1 to M6 over the whole
tile, so no horizontal layer crosses the stack. No net of the top has to
cross it: the drive outputs leave each tile on its east edge, and every
other net of the stack enters on its west, south or north edge.

1.6 Cases of the outline
------------------------

The outline moves the paths below. Run fp4 took the floorplan of this
section through placement, the clock tree and global routing at 4 threads.
Its figures and those of run 09 at the same stage were read in one session a
corner with the functional constraints of sign-off (5% OCV, 10% on the
SRAMs), propagated clocks and the global router's parasitics. The clock
figures come from ``flow/top/clock_check.tcl`` on the same databases, without
the derates and with the clock wires estimated on M5 from the placement. The
table compares the two runs.

======================  ======================================  ===============  ===============
Case                    Figure                                  Run fp4          Run 09
======================  ======================================  ===============  ===============
SRAM address and        setup into the row copies, SS           147.4 ps         54.9 ps
write data              setup at the SRAM inputs, SS            405.5 ps         390.7 ps
                        hold at the SRAM inputs, FF             -17.9 ps         -27.7 ps
Register port           ``reg_*`` input setup, SS               4,276 ps         4,327 ps
                        ``reg_*`` output setup, SS              4,401 ps         4,359 ps
                        ``reg_*`` input hold, FF                62.8 ps          111.6 ps
``refresh_trigger``     port to its register, setup SS          235.5 ps         117.8 ps
                        port to its register, hold FF           35.8 ps          76.7 ps
                        its register onwards, setup SS          534.1 ps         317.6 ps
FENCE return            tile 11 to ``fence_north``, setup SS    570.6 ps         513.3 ps
                        tile 11 to ``fence_north``, hold FF     75.1 ps          100.1 ps
                        ``fence_north`` onwards, setup SS       521.4 ps         663.5 ps
Cascade entry           top to tile 0, setup SS                 476.3 ps         480.6 ps
                        top to tile 0, hold FF                  78.7 ps          72.4 ps
Clock                   tile 0 pin, SS / FF                     381.9 / 252.7    363.0 / 244.3
                        SRAM clock pins, SS                     473.7 to 501.8   460.5 to 477.5
                        root to any register, SS / FF           514.3 / 342.5    495.9 / 334.4
                        skew across the hierarchy, SS / FF      51.4 / 40.4      54.0 / 35.9
                        neighbouring tile pins, SS              3.8              3.6
Supply, estimate        worst drop, VDD / VSS                   0.58 / 0.56%     0.49 / 0.51%
                        westmost SRAM column, VDD / VSS         0.50 / 0.20%     0.45 / 0.19%
======================  ======================================  ===============  ===============

The sequencer keeps its address, write enable and write data copies for each
SRAM row in the feed channel. The address copies of rows 0 and 1 stand level
with their rows (186 to 195 um and 349 to 358 um), and those of row 2 at 352
to 358 um, 17 um under their row, where run 09 put them 9 um under it. The
copies have 92 ps more setup margin than in run 09.

The register port flops stay at the south edge (8.4 to 13.8 um), about 530 um
from their pins, against 565 um in run 09, and the 5 ns budgets keep over
4 ns. The register that samples ``refresh_trigger`` stands at 537.8 um, 4 um
under its pin.

The FENCE return register (``u_cascade_src.fence_north``) is placed in the
feed channel beside tile 11, 79 um west and 20 um south of the
``casc_out_valid`` pin of tile 11 (80 um west and 5 um south in run 09).
Tile 0 takes the cascade from the south band as before, so the entry hop is
unchanged. The final database of run top_14_clean_eco_margin keeps the
register positions given above.

The clock balancing put one delay buffer ahead of every tile pin, as in run
09. The trunk starts at the control region's rows 39 um from the west pin and
is 295 um long to the spine, against 305 um. The tile pins arrive 19 ps later
at SS, and the root to the latest register stays 81 ps inside the limit.

Sign-off's drop check reads only the final database, so it was not run on
fp4. The drop figures are a static solve of each run's global-routed
database with the power of run 09's sign-off (153.5 mW: 4.56 mW in each
tile, the SRAMs' Liberty power with 4 and 2 mW added, and 6.95 mW of own
logic spread over the cells by area), the bump points as sources and
0.401 ohm per square on M8 and M9. For run 09 the solve gives 0.49% and
0.51%, where sign-off measured 0.55% and 0.60% on the final database, so the
solve reads about 0.1 point low. The worst point of run fp4 is the curve
SRAM on the south edge, and the westmost SRAM column loses 0.05 point
against run 09, with no VDD bump over the north 55 um of the die.

By the sign-off constraints, 26 hold endpoints of run fp4 at FF miss by up to
17.9 ps at global route, 23 of them at SRAM inputs, against 15 by up to
27.7 ps in run 09 at the same stage. The flow's own report of run fp4, on its
flow constraints, gives a setup slack of 49.6 ps and a hold slack of 10.0 ps,
with no routing overflow. Run fp4 ended at global routing. The outline was
first routed, extracted and signed off in run top_11_ten_chains. On the
delivered run top_17_rtl_mends, which keeps it, sign-off reads a setup
slack of 48.8 ps at SS and a hold slack of 9.8 ps at FF, at
``refresh_trigger``, and a static drop of 0.587% on VDD and 0.633% on VSS.

2 Scan
======

After floorplanning, every flop of the top is replaced by ``SDFHx1``, except
the asynchronous stages of the two reset synchronizers, which ``test_mode``
bypasses. Chains 0 to 7 keep the connections of the RTL, and after global
placement the top's own flops are stitched by location into chains 8 and 9.
The table lists the chains.

=========  ===========  ===================  ==========================================
Chain      Clock        Top flops            Route
=========  ===========  ===================  ==========================================
0 to 7     ``clk``      none                 ``scan_in[k]``, hold delay cells,
                                             ``scan_in[k]`` of tile 0, tiles 0 to 11,
                                             ``scan_out[k]``
8          ``clk``      every ``clk`` flop   ``scan_in[8]``, hold delay cells, entry
                                             buffer, top flops, lockup latch,
                                             ``scan_out[8]``
9          ``cfg_clk``  every ``cfg_clk``    ``scan_in[9]``, hold delay cells, entry
                        flop                 buffer, top flops, lockup latch,
                                             ``scan_out[9]``
=========  ===========  ===================  ==========================================

The flops of each clock are ordered in bands of eight rows from south to
north, walked in alternate directions, and the chain runs out along them and
back, so that it starts and ends at its southern end. Chains 8 and 9 enter
through a buffer beside their ``scan_in`` pin and leave through a lockup
latch (``DLLx1``, open while its clock is low) beside their ``scan_out`` pin,
all on the south edge. No chain mixes the two clocks. The first stage of each
``hpg_sync`` is followed in its chain by its own second stage, so that its
output reaches no other flop and no chain ends on it. The flow stops if a
stack chain does not run from its port through tiles 0 to 11 to its port.

The stack's chains enter tile 0 straight from their ports, without the half
period of hold that a lockup latch ahead of the tile would give. The tile's
``scan_in`` budget counts from its own mean clock arrival, and the 5% late
derate on the top tree up to tile 0's clock pin (about 360 ps at SS and
238 ps at FF) costs about 18 ps and 12 ps that it does not cover. After the
clock tree is built, ``flow/top/scan_hold.tcl`` adds ``HB2xp67_ASAP7_75t_R``
delay cells directly ahead of tile 0's pin, or of the entry buffer of chains
8 and 9, and beside it in the south band, so that the port's driver and not a
delay cell drives the wire across the band. They are added one at a time
until the worst hold path from the port reaches 65 ps at SS and at FF with
placement parasitics. The target is the 25 ps margin plus 40 ps, by which
the estimated wire parasitics of run top_09 overstated its ``scan_in[8]``
path at FF against sign-off (20.7 ps after the tree and 21.0 ps at global
route, against -19.9 ps). Timing repair may not size or
remove these cells (``set_dont_touch``), and ``make checks-cascade`` judges
the flat hold from each port at SS and FF in both modes.

3 Clocks
========

3.1 Compute clock
-----------------

``clk`` enters on the west edge of the control region and ``cfg_clk`` on the
north edge. The compute tree must reach the clock pin of each tile, at the
middle of its west edge, early by the tile's own insertion delay, so that
registers in the tiles and in the top are within the limits below at SS and
at FF. The table lists the limits that the tree must meet.

=============================================  ===========
Clock target                                   Limit (ps)
=============================================  ===========
Root to any register                           595
Skew across the hierarchy                      100
Clock pins of neighbouring tiles               20
=============================================  ===========

The tree is built in two steps. Before the tree builder runs,
``flow/top/clock_trunk.tcl`` places the trunk, the tile spine and the taps.
The trunk runs from the west end of the control region's rows, level with
the west pin, east to the feed channel and north to the middle of the tile
stack, with a ``BUFx16f`` at least every 110 um. There the
spine splits in halves, down to groups of three tiles, and each tile pin has
a buffer of its own beside it, so that every tile pin sees the same buffers
and wire. Each half also drives a hub level with each of its groups, one
level ahead of the tile pins. The top's registers, in the control region and
along the feed channel and the north band, are split by position into compact
groups. Each group hangs from a hub through a tap, behind the same trunk and
spine as the tile pins, so that its offset from the tile registers is made of
cells alone and holds at both corners. The tree builder then fills in only
the groups below their tap nets (``-clk_nets``), with clusters of at most ten
flops within 30 um. A flop with no other within 30 um is tapped alone with a
driver beside it. Each SRAM has a driver of its own in the nearest rows, fed
from the register tree. The channels between SRAM columns hold no rows, so
the drivers of the three western columns sit in the feed channel, 27 to
78 um of wire from their clock pins, and ``cfg_clk`` gets a trunk of its own along the
feed channel.

After the tree is built, ``flow/top/clock_balance.tcl`` adds delay buffers
ahead of each tap until its mean arrival lies midway in the tile registers'
window, which is the tile pin's arrival plus the insertion range of the tile
view (the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its
clock pin). Arrivals are read without the OCV derates, at SS and at FF.

The table gives the tree of run top_14_clean_eco_margin as ``make
top-clock`` measured it on the final database with its parasitics and
without the OCV derates. Top registers include the SRAM clock pins. The
tile's registers are its clock pin's arrival plus the insertion range of the
tile view (88 to 134 ps at SS, 60 to 90 ps at FF).

=============================================  ===========  ===========  ===========
Figure                                         SS (ps)      FF (ps)      Limit (ps)
=============================================  ===========  ===========  ===========
Top registers, earliest to latest              430 to 494   294 to 324
Top registers, mean                            464          309
Root to any register                           500.5        338.3        595
Skew across the hierarchy                      70.3         44.2         100
Clock pins of neighbouring tiles               6.7          6.2          20
=============================================  ===========  ===========  ===========

Run 09, with clock wires estimated on M5 after the tree was built, gave
496 ps and 334 ps from the root and 54 ps and 36 ps across the hierarchy.

Run 07, on the flow's own tree with the SRAMs hung on it afterwards, reached
the top's registers about 230 ps after the tile pins and missed with 722 ps
from the root and 365 ps across the hierarchy at SS. With the tile's
earlier stock tree its registers alone spread over 104 ps.

The check ``make top-clock`` reads the final database with its parasitics at
SS and at FF, without the OCV derates. It takes the latency of every top
register and SRAM, and of each tile's registers as the tile pin's arrival
plus the insertion range of the tile view, and fails on any limit above. It
fails on the placed database (``make top-clock-fault``), which has no tree.

The tile pins are reached at about 382 ps at SS (run fp4), so a tile's own
insertion must stay under 595 - 382 = 213 ps for the root-to-register limit,
well inside the 350 ps that the specification allows a tile alone. In run
top_14_clean_eco_margin the tile pins are reached at 357 to 367 ps at SS, and
the view of tile run tile_10 gives 134 ps. A tile rebuilt with a deeper tree
is caught by ``make top-clock``, which adds the tile view's insertion to each
pin.

3.2 Configuration clock
-----------------------

``cfg_clk`` clocks the 82 flops of the register port's configuration side,
the two stages of its reset synchronizer and the lockup latch of chain 9. It
has a tree of its own, built in the same step, and its paths to the compute
clock are bounded as section 5.2 states. Its pin is on the north edge and its
flops lie in the control region at the south edge, so ``make top-clock``
also judges its root-to-register latency against the 595 ps limit. Run
top_17_rtl_mends reads 401.6 ps at SS and 287.9 ps at FF.

4 Supply
========

4.1 Grid
--------

The supply grid runs from the M1 and M2 rails to an M8 and M9 mesh that is fed
at the bumps. The table lists each layer.

=====  =========  ==========  ===========  ============================================
Layer  Direction  Width (um)  Pitch (um)   Use
=====  =========  ==========  ===========  ============================================
M1     x          0.018       0.54         row rails
M2     x          0.018       0.54         row rails
M5     y          0.12        2.544        rows, 2.7 over each SRAM's M4 supply pins
M6     x          0.288       2.7, 5.4     rows, and SRAMs at 5.4
M7     y          0.544       5.4          whole die, to the tiles' M6 supply pins
M8     x          1.8         6.0          mesh, a pair of straps every 6 um
M9     y          1.8         7.143        mesh, seven straps of each net every 50 um
=====  =========  ==========  ===========  ============================================

Strap offsets count from the core's lower left corner. The rows start at the
control region, 38.88 um east of the die edge, so the grid script first
widens the core to the die. Without it, the first floorplan of run fp1 had
its straps 38.88 um further east and no M7 to M9 strap over the westmost
SRAM column.

The bumps of each net are 50 um apart, so M8 and M9 carry the whole current
sideways to every M7 strap. Signals end at M7, so both layers are filled with
straps of 1.8 um, below the 2 um width limit and below the width at which a
via needs two cuts. The M9 pitch puts a strap of the right net under every
bump column. The M5 offset of 1.828 um puts a strap pair at each end of the
feed channel rows, where the clock buffers sit.

Vias between M6 and M7 are placed at a cut pitch of 0.078 um and between M8
and M9 at 0.114 um, because the default arrays break the cut spacing rules of
V6 and V8. The platform gives M8 and M9 no resistance, so any drop analysis
of the flow must first set them to 8.4e-3 and 8.9e-3 ohm/um.

Run 08, on the earlier grid (M5 to M7 at twice these pitches, M8 and M9 at
1.6 um every 50 um), dropped 2.71% on VDD and 2.86% on VSS in sign-off at
99.2 mW. Most of the drop came along the 50 um M8 straps from the bump
columns to the westmost SRAM column, and from a short rail stub under the
feed channel's clock buffers. A direct solve of run 08's grid with sign-off's
instance powers, and 4.72 mW in each tile, gave 2.8% and 3.0% on the earlier
grid and 0.59% and 0.52% with 2 um straps of this pattern.

4.2 Bumps
---------

Each net has a bump every 50 um in both directions, with VSS offset 25 um
from VDD in x and y. The 40 VDD bumps are at (36.7 + 50i, 36.7 + 50j) um for
j up to 9 and the 44 VSS bumps at (11.7 + 50i, 11.7 + 50j) um for j up to 10,
with i from 0 to 3. Each bump feeds the M9 strap of its net beneath it at
three points, at its centre and 6 um north and south, to stand for a 16 um
pad. These points are the supply sources of the sign-off configuration. A
bump whose pad would cross the north edge is left out, so the last VDD row
is 55.5 um and the last VSS row 30.5 um from the north edge.

The M9 straps run from y = 5.74 um (VDD) and 2.74 um (VSS) to the last M8
strap of their net, at 541.54 um and 538.54 um, so every source point lies on
its strap. Their x positions repeat every 50.001 um, seven straps of a net,
and put a strap centre within 0.1 um of each bump column.

The static drop budget is 2% of the supply, of which the top's grid takes
1.5% and each tile 0.5%. The IR figures use 4 mW for each 2048x39 SRAM and
2 mW for the 256x64 SRAM. In run top_17_rtl_mends sign-off measured 0.587%
on VDD and 0.633% on VSS at 153.2 mW, both worst at the curve SRAM.
Added to the tile's 0.199% and 0.177%, the drop is 0.786% and 0.809%
(``make checks-ir``).

5 Budgets
=========

5.1 Ports
---------

Port delays count from the mean clock arrival at the registers. The table
gives each budget and the time left inside the top at SS, after the 27 ps
setup uncertainty.

=====================  ========  =============  ======================================
Port                   Clock     Delay (ps)     Inside the top (ps)
=====================  ========  =============  ======================================
``refresh_trigger``    clk       400            889 - 400 - 27 = 462 to a register
``drive_*``            clk       445            889 - 445 - 27 = 417 from the tile
                                                register through the port buffer
``reg_*`` inputs       cfg_clk   5,000          10,000 - 5,000 - 27 = 4,973
``reg_ack``,           cfg_clk   5,000          4,973
``reg_rdata``
``scan_in[8:0]``       clk       300 (func),    562 (func), 6,973 (shift)
                                 3,000 (shift)
``scan_out[8:0]``      clk       100 (func),    from a lockup latch that opens at
                                 3,000 (shift)  half the period
``scan_in[9]``,        cfg_clk   3,000          6,973
``scan_out[9]``
=====================  ========  =============  ======================================

The scan outputs of chains 0 to 8 leave through lockup latches that open on
the falling edge, tile 11's for chains 0 to 7 and the top's own for chain 8,
so their functional output delay is 100 ps. With 300 ps the stack's chains
missed by about 20 ps after routing, although nothing samples them there.

Minimum delays are 0 ps. Every input, the clocks included, is driven by a
``BUFx4_ASAP7_75t_R``. The drive outputs carry 4 fF, the input of a
serializer flop beside the pin, and the register port and scan outputs 10 fF.

5.2 Exceptions
--------------

The two clocks are asynchronous. Every path between them is bounded to one
compute period (889 ps) with ``set_max_delay -ignore_clock_latency``, and
hold is not checked across them. The bound keeps the held register port
words settled well before the synchronized request or acknowledge is seen in
the other domain. Both reset inputs are bounded alike, so that every
synchronizer of a domain enters reset in the same cycle, and their removal
is not timed because the second synchronizer stage absorbs a release near the
clock edge.

The flow places and repairs against its own constraints
(``flow/top/hpg_top_flow.sdc``), which are the functional ones with
``scan_en`` left free, so that the shift paths from flop to flop get hold
repair. The paths of ``scan_en`` itself are not timed there, because the
enable is static in each mode. ``test_mode`` stays at 0, its functional
value, so that placement does not time the reset bypass, which only shift
mode uses and times.

5.3 Derates and cells
---------------------

Cells and nets are derated by 5% early and late. The SRAMs take 10%, because
their Liberty has one view for every corner, so every path that starts or
ends at an SRAM is an estimate. The top's own logic is planned at 15,000
cells, with sign-off's ceiling at 30,000. Synthesis maps to LVT and RVT, and
timing repair may swap a cell on a failing path to SLVT.
