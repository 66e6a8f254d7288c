==========================================
Starogard-HPG integration notes
==========================================

1 Design
========

Starogard-HPG is delivered as one hard macro, ``hpg_top``. It holds twelve
abutted instances of the hardened tile ``hpg_tile``, twelve
``fakeram7_2048x39`` coordinate SRAMs and one ``fakeram_256x64`` curve SRAM
of the ASAP7 kit. Signals route on M2 to M7, and the supply mesh on M8 and M9
is fed from bumps over the block. The function and the timing of a refresh
are given in the Starogard-HPG specification, and every port and register in
the Starogard-HPG interface specification.

Release 1.5 is signed off, and these notes describe it. It is revision 2
of the design with three mends of the top RTL (section 11). Its top is that
of run top_17_rtl_mends, in which ``make signoff`` rebuilt both levels from
the sources of commit 322d14f. The top was placed and routed anew as
variant ``base`` on the rebuilt tile views, and the post-route ECO stage
then wrote variant ``base_eco`` with its default hold margin of 10 ps at
FF. The stage added 12 hold buffers and 4 slew buffers, changed the
threshold voltage of 3 cells and routed 37 nets again. In run
top_18_abutment_straps the stage's last part was run again on that routed
database, and laid a strap on each of the 891 nets between abutted tiles
(section 11.4) before the final report and GDS. The straps move no cell and
no other wire, and sign-off reads the same slack, power and drop as in
top_17_rtl_mends, so the figures of the layout keep that run's name. The
tile is that of tile run tile_10_cut_keepout. Its sign-off holds the
rebuilt LEF and Liberty views equal to the committed ones, and its slack,
area and wire length equal those of that run, so the tile's figures keep
its name.

Both levels end their sign-off with SIGNOFF PASS: the tile with 29 checks
passing (run top_17_rtl_mends), the top with 29 passing in its run with
``--record`` (run top_18_abutment_straps). Under the release bars
(``signoff run --release``, run top_18_abutment_straps) the tile passes with
29 checks and the top with 30, the record check included. No row stands in
the pending list. Every figure below names the run that gave it.

2 Outline
=========

The measured outline of top_17_rtl_mends is listed below.

======================  ==============================================
Figure                  top_17_rtl_mends
======================  ==============================================
Die width               210.816 um
Die height              542.160 um
Die area                114,296 um2
Aspect ratio            2.57:1
Tile stack              12 tiles of 77.76 x 38.88 um, 466.56 um
Utilization             69.8%
Signal layers           M2 to M7
Supply layers           M8 and M9 mesh
======================  ==============================================

The tiles are stacked from tile 0 in the south to tile 11 in the north. The
coordinate SRAMs lie west of the stack, the control logic and the curve SRAM
under them, and a strip east of the stack holds the drive port buffers. The
floorplan is derived in the Starogard-HPG top level floorplan, clocks and
budgets, section 1.

The curve SRAM touches the south edge and the western SRAM column the west
edge, and the northern SRAM row ends 0.056 um under the north edge. A block
placed against the top along these edges must keep 0.1 um of M4 clear of the
boundary, as it must along the edges that carry the top's pins, because an
SRAM pin may lie on the boundary.

``make top-boundary`` (``flow/top/boundary_metal.tcl``) lists, for each edge
and routing layer, the distance from the boundary to the nearest shape of
the final top: macro and cell pins and obstructions as their abstracts give
them, ports, supply straps and wires. On the final database of run
top_18_abutment_straps it reads as below, in um.

======  ==================================  ==================================
Edge    Shapes on the boundary (0 um)       Nearest shape on the other layers
======  ==================================  ==================================
South   M1 to M3 curve SRAM obstruction,    M6 0.369, M7 0.531, M8 and M9
        M4 curve SRAM ``VSS`` pin, M5       2.740 (``VSS``)
        ports
North   M5 ports                            M1 to M4 0.056 (coordinate SRAM
                                            obstruction), M6 and M7 0.048
                                            (wires), M8 and M9 0.620 (``VDD``)
West    M1 to M4 coordinate SRAM            M5 0.048 (``clk`` wire), M7 1.728,
        obstruction, M6 and M8 ``VSS``      M9 3.757 (``VSS``)
        ports
East    M1 cell rails, M2, M6 and M8        M3 0.054 (wire), M5 0.128, M7
        ``VSS`` ports, M4 ports             0.644, M9 1.684 (``VDD``)
======  ==================================  ==================================

A block placed against the top must therefore keep its own minimum spacing
from the boundary on every layer on which the top reaches it: M1 to M5 on
the south edge, M1 to M4, M6 and M8 on the west edge, M5 on the north edge,
and M1, M2, M4, M6 and M8 on the east edge. The script judges
no spacing. It fails only on a shape outside the die, and
``make top-boundary-fault`` shows that on a copy whose die is 1 um
narrower.

3 Ports
=======

3.1 Budgets
-----------

Port delays count from the mean clock arrival at the top's registers, and
every minimum delay is 0 ps. The table gives the budget of each functional
interface and its worst slack in top_17_rtl_mends, setup at SS and hold at
FF in functional mode. The slacks are the port slack by bus that the
hand-off's timing session (section 9.1) gives on the final database of that
run, and they agree with the worst slack of each endpoint in its sign-off
timing wherever both give a figure.

========================================  =======  ===========  ========  ==========  ========
Ports                                     Edge     Clock        Delay     Setup       Hold
========================================  =======  ===========  ========  ==========  ========
``refresh_trigger``                       north    ``clk``      400 ps    219.9 ps    9.8 ps
``drive_valid``, ``drive_code``           east     ``clk``      445 ps    271.0 ps    52.1 ps
``reg_req``, ``reg_write``,               north    ``cfg_clk``  5 ns      4,108.5 ps  208.1 ps
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``                north    ``cfg_clk``  5 ns      4,217.5 ps  320.7 ps
========================================  =======  ===========  ========  ==========  ========

The narrowest margins at a functional port are those of ``refresh_trigger``,
whose input carries hold buffers. No SRAM lies on its path, so unlike the
figures of section 8 they are not estimates.

Every input, the clocks included, is taken as driven by a
``BUFx4_ASAP7_75t_R``. The drive outputs carry 4 fF, the serializer flop
beside each pin, and the register port and scan outputs 10 fF. The arrival
of ``rst_n`` and ``cfg_rst_n`` is bounded to 889 ps, which they meet with
845.5 ps and 420.7 ps to spare at SS in top_17_rtl_mends, and their
removal is not timed. Paths between the two clocks are bounded to 889 ps and
carry no hold check.
``scan_en`` and ``test_mode`` are static in each mode. The scan ports are
given in section 6, and the derivation of every budget in the Starogard-HPG
top level floorplan, clocks and budgets, section 5.

3.2 Pin positions
-----------------

Pins lie on M4 on the east and west edges and on M5 on the north and south
edges. The floorplan script places each group by rule from the tile and SRAM
views. The positions below were read from the final database of
top_17_rtl_mends and are those of release 1.2. Each coordinate falls within
the 24 nm width of its pin.

======  ===========================================  ==========================================
Edge    Ports                                        Position
======  ===========================================  ==========================================
East    ``drive_valid[k]``, ``drive_code[6k+5:6k]``  level with the drive pins of tile ``k``
West    ``clk``, ``rst_n``, ``scan_en``,             3.84 um apart at the middle of the
        ``test_mode``                                control region, ``clk`` at y = 21.024 um
North   ``cfg_clk``, ``cfg_rst_n``, ``reg_*``        0.96 um apart from x = 105.36 um
                                                     westwards, over the feed channel and
                                                     SRAM columns 1 to 3 (28.58 to 105.38 um)
North   ``refresh_trigger``                          above the middle of the feed channel,
                                                     at x = 106.336 um
North   ``scan_out[7:0]``                            above the ``scan_out`` pins of tile 11
South   ``scan_in[7:0]``                             below the ``scan_in`` pins of tile 0
South   ``scan_in[8]``, ``scan_out[8]``              0.96 um apart under the control region,
                                                     at x = 100.608 um
South   ``scan_in[9]``, ``scan_out[9]``              0.96 um apart under the register port,
                                                     at x = 53.52 um
======  ===========================================  ==========================================

4 Clocks
========

The two clocks are asynchronous. Their periods in each mode are listed
below.

=============  ================  ===========  ==========================================
Clock          Functional mode   Shift mode   Uncertainty
=============  ================  ===========  ==========================================
``clk``        889 ps            10 ns        27 ps setup, 8 ps hold
``cfg_clk``    10 ns             10 ns        27 ps setup, 8 ps hold
=============  ================  ===========  ==========================================

The top balances its own registers against those inside the tiles, so the
insertion that it presents at ``clk`` covers the whole hierarchy. The figures
of top_17_rtl_mends are listed below, in three groups. The first five
rows are flat timing over every flop of the top and the twelve tiles
(``make checks-clock``). The next three come from ``make top-clock``, which
reads each tile through its timing view and counts the SRAM clock pins with
the top's registers. Both are read without the OCV derates. The last three
rows are the arrivals that sign-off's clocks check reads, with the 5%
derates.

=================================================  ===================  ===================
Figure                                             SS                   FF
=================================================  ===================  ===================
``clk`` port to the tile clock pins                348.9 to 369.2 ps    238.9 to 256.2 ps
``clk`` port to every flop                         434.7 to 502.0 ps    300.6 to 344.8 ps
Skew across the hierarchy                          67.2 ps              44.2 ps
Tile clock pin to its flops, largest               129.1 ps             84.8 ps
Clock pins of neighbouring tiles                   13.9 ps              11.2 ps
Tile clock pin to its registers, timing view       88.3 to 133.8 ps     60.0 to 90.1 ps
``clk`` port to any register or SRAM               425.0 to 503.0 ps    293.8 to 346.3 ps
``cfg_clk`` port to any register                   396.0 to 401.6 ps    282.2 to 287.9 ps
``clk`` mean arrival at its port registers         450.9 ps             306.8 ps
``cfg_clk`` mean arrival at its port registers     391.7 ps             280.2 ps
``cfg_clk`` port to the latest port register       423.1 ps             303.2 ps
=================================================  ===================  ===================

The specification limits the path from the root to any flop to 595 ps and
the skew across the hierarchy to 100 ps. Counted over the pins of
``make top-clock``, the skew is 78.0 ps at SS and 52.5 ps at FF, because the
earliest of them is an SRAM clock pin. Because the port budgets of section
3.1 count from the mean arrival at the top's registers, the chip's own timing
of these interfaces must add that insertion to the clock at the port.

5 Resets
========

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Both clocks must run while either
reset is asserted, and ``test_mode`` must be low, because it bypasses both
synchronizers. The minimum lengths are listed below.

===============  ==========================================================
Reset            Minimum length
===============  ==========================================================
``rst_n``        64 ``clk`` cycles and five ``cfg_clk`` cycles (50 ns)
``cfg_rst_n``    five ``cfg_clk`` cycles (50 ns)
===============  ==========================================================

The release of the compute reset is listed below as the Starogard-HPG
specification, section 5.3, gives it, counting as edge 1 the first ``clk``
edge at which the synchronizer samples ``rst_n`` high.

=====  ================================================================
Edge   Event
=====  ================================================================
1, 2   synchronizer stages
3      first pipeline register
4      ``rst_n`` pins of the tiles high, from a register beside each tile
5      tile reset registers and the top's compute units released
6      first edge at which they act, first sample of ``refresh_trigger``
7      first edge at which a trigger can be sampled
=====  ================================================================

No trigger or register access is taken before edge 6.

A configuration reset clears the register port on the second ``cfg_clk``
edge after ``cfg_rst_n`` falls, because the port takes the synchronized
reset through one more ``cfg_clk`` register. After a configuration reset
alone the port takes a new request from edge 4, counting as edge 1 the first
``cfg_clk`` edge at which the synchronizer samples ``cfg_rst_n`` high. What a
reset of one domain does to an access in flight is stated in the
Starogard-HPG interface specification, section 1.

6 Scan
======

6.1 Chains
----------

The design has ten scan chains, listed below with their lengths in
top_17_rtl_mends as ``make checks-scan-top`` traced them on the final
netlists of that run and of tile run tile_10_cut_keepout. Chains 0 to 7 run
port to port through the tile stack by abutment, and the top's own flops
have chains 8 and 9 with a port pair each.

=======  ===========  =========================================  ===========================
Chain    Clock        Route                                      Length
=======  ===========  =========================================  ===========================
0 to 7   ``clk``      ``scan_in[k]``, tiles 0 to 11, each        3,180 or 3,192 flops and
                      ending in a lockup latch, ``scan_out[k]``  12 latches, in phase
8        ``clk``      ``scan_in[8]``, the top's ``clk`` flops,   1,669 flops and 1 latch,
                      a lockup latch, ``scan_out[8]``            inverted
9        ``cfg_clk``  ``scan_in[9]``, the top's ``cfg_clk``      82 flops and 1 latch,
                      flops, a lockup latch, ``scan_out[9]``     in phase
=======  ===========  =========================================  ===========================

The ten chains hold 27,227 flops. The four flops of the reset synchronizers
have an asynchronous reset and stay off the chains. Each scan input passes
through hold delay cells before the first flop of its chain, 34
``HB2xp67_ASAP7_75t_R`` cells in all in top_17_rtl_mends, which leave
63.5 to 70.4 ps of hold at the scan inputs at FF (``make checks-cascade``).

Every scan flop is an ``SDFHx1``, which has only an inverted output, so each
stage inverts. A chain delivers its input after as many cycles as it has
flops, inverted where the number of inverting stages is odd.

6.2 Shift procedure
-------------------

The chains shift as listed below.

1. Hold ``rst_n`` and ``cfg_rst_n`` high, and set ``test_mode`` and
   ``scan_en`` high. Every clock gate is open while ``scan_en`` is high.
2. Run ``clk`` and ``cfg_clk`` at 10 ns, in phase.
3. Apply each bit to ``scan_in`` while the clocks are low, and sample
   ``scan_out`` before the next rising edge. The lockup latches are open
   while their clock is low, so neighbouring tiles may be clocked up to half
   a period apart.
4. Shift for the length of the longest chain, 3,192 cycles, to load or
   unload every chain.

In shift mode every scan port has 3 ns of input or output delay from the
mean clock arrival. In functional mode the ``clk`` scan inputs keep 300 ps
and the outputs 100 ps, and the ``cfg_clk`` ports 3 ns. Only the shift is
constrained as a test mode. No capture mode is timed, so a capture cycle
relies on the functional timing.

7 Supply
========

The supply mesh is fed at bumps on M9. Each net has a bump every 50 um in
both directions, with ``VSS`` offset 25 um from ``VDD`` in x and y, over the
542.16 um die of top_17_rtl_mends. The 40 ``VDD`` bumps are at
(36.7 + 50i, 36.7 + 50j) um for j up to 9 and the 44 ``VSS`` bumps at
(11.7 + 50i, 11.7 + 50j) um for j up to 10, with i from 0 to 3. Each feeds
the strap beneath it at three points across a 16 um pad. A bump whose pad
would cross the north edge is left out, so the last ``VDD`` row is 55.5 um
and the last ``VSS`` row 30.5 um from the north edge.

The static drop limit of 2% of the supply per rail is shared as 0.5% inside
the tile and 1.5% in the top's grid. The drop is listed below, at TT
(0.70 V) and at the workload's power, for tile run tile_10_cut_keepout and
top run top_17_rtl_mends, from the sign-off runs of that run added by
``make checks-ir``.

======  ===========  ===========  ===========  =======
Rail    Tile         Top          Sum          Limit
======  ===========  ===========  ===========  =======
VDD     0.199%       0.587%       0.786%       2.0%
VSS     0.177%       0.633%       0.809%       2.0%
======  ===========  ===========  ===========  =======

The worst point of the top's grid in top_17_rtl_mends is the curve SRAM on
the south edge. The workload draws 153.2 mW at TT over its refresh window in
top_17_rtl_mends, 4.557 mW of it in each tile, as the tile's sign-off of
that run gives it. Each SRAM is taken at the power of its model plus the
specification's 4 mW for a ``fakeram7_2048x39`` and 2 mW for the
``fakeram_256x64``. The tile's own drop check (``make tile-ir``), run in
top_17_rtl_mends at a uniform toggle rate of 0.01 that draws
8.344 mW, gives 0.380% on ``VDD`` and 0.413% on ``VSS``, within the tile's
0.5%.

8 SRAM models
=============

The ``fakeram`` macros have one typical timing view for every corner, which
the constraints derate by 10% instead of the 5% of the cells, and their
layouts are abstracts. Every figure of a path that starts or ends at an
SRAM, and the drop and power of section 7, are therefore estimates. The
narrowest such margin of top_17_rtl_mends is hold at FF into the write
data of the curve SRAM (``u_curve_ram.u_sram/wd_in[1]``, from
``u_blend.ram_wdata[1]``), +11.8 ps in both modes on the SRAM's typical
view. The narrowest margin of the whole top, +9.8 ps of hold at FF in both
modes from ``refresh_trigger`` into ``u_sequencer.trigger_sample``, rests on
no SRAM view. It lies 0.2 ps under the 10 ps to which the ECO stage repairs
hold at FF, because the stage's own timing found no hold path under
+10.1 ps at FF.

9 Hand-off views
================

9.1 Files
---------

``make signoff`` writes the views and reports of both levels under
``build/handoff``. The tile's part (``make handoff-tile``) is written after
the rebuild and before sign-off, because the tile's sign-off compares the
committed views with these rebuilt copies (section 9.3). The top's part
(``make handoff-top``) is written after sign-off and the project checks,
whatever their verdicts, from the database of the post-route ECO stage that
sign-off judged. ``make handoff`` runs the same two targets on their own,
and the top's target then rebuilds and signs off both levels first. The
tile's files are listed below.

==============================  ====================================================
File                            Contents
==============================  ====================================================
``hpg_tile.gds``                layout
``hpg_tile.lef``                abstract, with occupied layers bloated
``hpg_tile_ss.lib``,            timing models at SS, TT and FF, each written in a
``hpg_tile_tt.lib``,            session that holds one corner
``hpg_tile_ff.lib``
``hpg_tile.v``                  final netlist, without fill and tap cells
``hpg_tile_ss.spef`` and so on  parasitics at SS, TT and FF
``hpg_tile_func.sdc``,          constraints of each mode
``hpg_tile_shift.sdc``
``SHA256SUMS``                  checksums of the views
==============================  ====================================================

The top's files are listed below.

==================================  ================================================
File                                Contents
==================================  ================================================
``hpg_top.gds``                     layout, with the tile layout merged
``hpg_top.lef``                     abstract, with occupied layers bloated and
                                    the supplies on their M9 straps
``hpg_top_ss_late.lib``,            late timing models of the functional mode at SS,
``hpg_top_tt_late.lib``,            TT and FF, for setup and the latest
``hpg_top_ff_late.lib``             clock-to-output (section 9.4)
``hpg_top_ss_early.lib``,           early timing models of the functional mode at
``hpg_top_tt_early.lib``,           SS, TT and FF, for hold and the earliest
``hpg_top_ff_early.lib``            clock-to-output (section 9.4)
``hpg_top.v``                       final netlist
``hpg_top_ss.spef`` and so on       parasitics at SS, TT and FF
``hpg_top_func.sdc``,               constraints of each mode
``hpg_top_shift.sdc``
``timing/hpg_top_MODE_CORNER.rpt``  worst slack, clock latency, worst paths and
                                    slack by port bus, with the worst path of
                                    each bus, for each mode at SS, TT and FF
``timing/hpg_top_models_SS.txt``,   the top's models against flat timing at the
``timing/hpg_top_models_TT.txt``,   worst port path of each bus and at the clock
``timing/hpg_top_models_FF.txt``    insertion (section 9.4)
``timing/tile_ports.txt``           flat timing, and the tile models against flat
                                    timing at every tile port (``make checks-flat``)
``hpg_top_ir.txt``                  drop of each rail, tile and top added
                                    (``make checks-ir``)
``SHA256SUMS``                      checksums of the views and reports
==================================  ================================================

The parasitics are extracted from the final database with the flow's
extraction rules. The kit's rules hold a single process corner, so the three
files of a level hold the same extraction, which equals the flow's own
``6_final.spef``. Each SDC is the mode's file in ``constraints/`` read on the
final database and written back, so its port delays name the register that
is nearest the mean clock arrival as ``-reference_pin``, and it needs no
other file. The timing reports come from one session for each mode and
corner, with the tile's Liberty view of that corner.

9.2 Inputs
----------

The variables below select what is handed off. They are those of the other
targets.

=========================  ====================================================
Variable                   Meaning
=========================  ====================================================
``TILE_VARIANT``           tile database, default ``base``
``TOP_VARIANT``            routed top database, default ``base``
``ECO_VARIANT``            database of the ECO stage, default
                           ``TOP_VARIANT`` with ``_eco`` added
``SIGNOFF_ECO``            empty to hand off the routed top without the ECO
                           stage, default ``yes``
``TOP_TILE_VIEWS``         tile views, default ``build/tile/views``
``HANDOFF_DIR``            output folder, default ``build/handoff``
``HANDOFF_BUILD``          empty to take databases, views and sign-off
                           reports as they stand
``HANDOFF_THREADS``        threads of each session, default 4
``HANDOFF_MODEL_BOUND``    largest difference between the top's models and
                           flat timing, default 10 ps (section 9.4)
=========================  ====================================================

A missing input fails the target. The tile views must hold the tile
database's GDS and its Liberty views at SS, TT and FF. The tile's sign-off report must list that GDS, and the top's
must list the top's GDS, the tile views' GDS and the top's two SDC files,
each with the checksum of the file handed off. A timing or drop miss of the
design is written to the reports and does not stop the hand-off, but a check
that gives no verdict does.

9.3 Committed tile views
------------------------

The tile's LEF and three Liberty views are committed under
``views/hpg_tile``, as ``make views-commit`` copies them from the hand-off.
Each carries a first line that names its generator, and the hand-off copies
carry the same line. The tile's sign-off configuration holds the committed
views to the rebuilt ones with two ``[[rebuilt]]`` entries, one for the LEF
and one for the Liberty views. In top_14_clean_eco_margin the check passed
all 4 items, so the committed views are those of tile_10_cut_keepout.

9.4 Top views
-------------

The top is delivered for placement and timing at chip level as an abstract
and, at each corner, a late and an early timing model of the functional
mode. ``make handoff-top`` writes them from the final database, the models
of each corner in an OpenROAD session of their own, because with several
corners loaded every model takes the slow corner's clock-to-output. The
views are listed below.

==========================  =====================================================
File                        Written by
==========================  =====================================================
``hpg_top.lef``             ``write_abstract_lef -bloat_occupied_layers``, with
                            ``VDD`` and ``VSS`` on their M9 straps
``hpg_top_ss_late.lib``,    ``write_timing_model``, with setup, hold and the
``hpg_top_tt_late.lib``,    latest clock-to-output timed again with the
``hpg_top_ff_late.lib``     functional derates
``hpg_top_ss_early.lib``,   the same, with the earliest clock-to-output
``hpg_top_tt_early.lib``,
``hpg_top_ff_early.lib``
==========================  =====================================================

The hand-off of release 1.5 was written on the build of run
top_18_abutment_straps (``make handoff-top HANDOFF_BUILD=``), where every
readback passed and the late and early models lay within 8.69 ps of flat
timing at SS
(setup at ``reg_wdata[29]``), 4.77 ps at TT (setup at ``reg_wdata[26]``) and
2.66 ps at FF (the latest insertion of ``cfg_clk`` on its falling edge).
The scripts are those of release 1.2, whose hand-off was written at commit
ef89d29 on the build of top_14_clean_eco_margin. The detailed figures of the
rest of this section, the tables of differences and clock tree paths and
the checks of broken copies, come from that hand-off and were not taken
again on the new layout.

Each model is timed with the standard cells, the tile's Liberty view and the
SRAM models of its corner, the hand-off SPEF of the corner and the
propagated clock tree, under ``constraints/hpg_top_views.sdc``. These
constraints create ``clk`` and ``cfg_clk`` at their functional periods, hold
``scan_en`` and ``test_mode`` low, leave the removal of ``rst_n`` and
``cfg_rst_n`` untimed and set the functional derates (5% on cells and nets,
10% on the SRAMs), as the functional constraints do. No driving cell, load or
uncertainty is set, because the chip applies its own to the instance, and a
driving cell on a clock port would be counted into every arc.

``write_timing_model`` gives the ports, the arcs, the index points of each
table, the input pin capacitance and the clock tree path arcs. Its timing
values cannot be delivered as written, for the four reasons below, which
were found on single SS sessions of this database.

* It applies no ``set_timing_derate``. A model written with the functional
  derates equals the one written without them byte for byte, also with the
  derates given separately for clock and data.
* Each clock-to-output arc has one table, the latest arrival. At
  ``drive_code[0]`` the earliest flat arrival without derates is 15.2 ps
  below the latest, and at ``reg_rdata[0]`` 53.1 ps, although each output of
  the top is driven by exactly one register or tile pin.
* The tables follow the last cell's gate delay without the wire to the port,
  and the output pin carries the capacitance of the port net instead. For
  ``reg_rdata[5]`` at 11.52 fF the table gives 944.4 ps and a 22.4 ps slew,
  where the wire to the north edge gives 965.2 ps and 104.2 ps.
* Each clock tree path maximum is the arrival at the clock pin with the
  latest insertion, without the insertion of the tile behind that pin. The
  maximum of ``clk`` on the rising edge is 345.3 ps, the arrival at the
  clock pin of tile 6, whose own tree adds another 133.8 ps, so it lies
  below the minimum of 394.4 ps (at the clock pin of coordinate SRAM 3).

The script ``flow/scripts/handoff_views.tcl`` therefore times every setup,
hold, clock-to-output and clock tree path value again in the same session,
with the derates of the views SDC, and writes the two models from the one
written model. Each input is launched at 0 ps by the rising edge of its
related clock, with ideal edges at the input and clock ports, and the worst
endpoint of that clock gives the value. Setup takes the late data path against the early
capture clock, and hold the early data path against the late capture clock,
so both models carry the same checks. For clock-to-output all outputs are
loaded with one index point of their tables at a time, and the latest
(late model) or earliest (early model) arrival and slew at each port are
taken from the clock edge at the clock port. The wire to the port is in the
tables, so the output pins carry no capacitance. A load set after the
parasitics are reduced is not seen by the delay calculator, so the SPEF is
read again at each index point. With the derates left out, the setup and
hold values of the script equal those of ``write_timing_model`` to 0.01 ps.
Each model opens with the generator's comment line and a second comment
that names this characterisation and the arrival that its clock-to-output
tables hold.

The clock tree paths of ``clk`` and ``cfg_clk`` are the earliest
(``min_clock_tree_path``) and the latest (``max_clock_tree_path``)
insertion of each clock edge over every register and macro clock pin that
the clock reaches (``all_registers -clock_pins``), counted from the ideal
edge at the clock port. A pin of a cell whose Liberty view is the timing
model of a block (``is_macro_cell``) adds that view's own clock tree path,
the minimum to the earliest arrival and the maximum to the latest. This
gives the twelve tile clock pins the tile's own insertion, 88.3 to 133.8 ps
on the rising edge at SS, while an SRAM clock pin is an endpoint. OpenSTA
applies no derate to a view's clock tree path, so the script reads every
arrival a second time without the derates and scales the tile's insertion
by the ratio of the two arrivals at its clock pin (0.95 for the earliest,
1.05 for the latest). The tile's tree thus takes the derate of the top's
tree that feeds it. A view of a block without the arcs, a view with the
arcs that is not marked ``is_macro_cell``, a clock that reaches no pin, a
pin reached by both clocks or through an inversion stops the script. Without the derates, every clock tree path value of the script
equals that of ``write_timing_model`` to 0.01 ps except the maximum of
``clk`` on the rising edge at SS and on both edges at FF, which are taken at
a tile clock pin and differ by exactly the tile's own insertion.

Both models carry the same clock tree paths, each with its own derate. In
OpenSTA a chip takes both arcs from the library that links the instance,
the one read first, whether it was read with ``-max`` or with ``-min``. This
was seen on copies of the SS models with different clock tree path values.
A clock tree tool that balances against the block reads a single library
as well, so either model must give the full range.

A chip reads the late model as the maximum library and the early model as
the minimum library of the instance (in OpenSTA ``read_liberty -max`` and
``read_liberty -min``). Both hold the cell ``hpg_top`` with the same arcs.
Because the models carry the top's derates, a chip-level cell derate must
not reach the instance a second time, and it can be set to 1.0 on the
instance. Reading only one of the two models gives either optimistic hold
(late model) or optimistic setup (early model) at the outputs. The arcs of
each port are listed below.

===========================================  ==================================================
Ports                                        Arcs
===========================================  ==================================================
``clk``, ``cfg_clk``                         minimum and maximum clock tree path of each edge,
                                             tile insertion included, the same in both models
``refresh_trigger``, ``reg_req``,            setup and hold to their clock, one value for each
``reg_write``, ``reg_addr``, ``reg_wdata``,  data edge
``scan_in``
``rst_n``, ``cfg_rst_n``                     recovery at the synchronizers, given as setup
``drive_valid``, ``drive_code``,             clock to output against load, from the rising edge
``reg_ack``, ``reg_rdata``
``scan_out``                                 clock to output against load, from the falling
                                             edge that opens the lockup latches
``scan_en``, ``test_mode``                   none, since they are held low
``VDD``, ``VSS``                             none, ``pg_pin`` groups
===========================================  ==================================================

No model of the shift mode is written. The scan ports carry the arcs that
they have in functional mode, in which the chains are timed too. In shift
mode ``rst_n`` and ``cfg_rst_n`` also reach every flop as data, because
``test_mode`` is high, and these models do not show those paths.

Both kinds of view carry ``VDD`` and ``VSS`` as supply pins. In the abstract
they are the M9 straps that take the bumps of section 7, 29 straps of 1.8 um
for each net. The abstract session reads them from the special wires of each
net and makes them the only pin shapes of the block terminal before
``write_abstract_lef`` runs, and the database is not saved. The boundary
pins that the grid leaves on the die edge (on M1, M2, M5, M6 and M8) are
left out, because the chip can reach them only by abutment. As in the kit's
SRAM abstracts, the obstruction of each occupied layer covers the whole
outline, so on M9 it also covers the 58 supply ports.

``write_timing_model`` gives ``VDD`` and ``VSS`` as input pins without arcs.
In each model these groups are replaced by a ``pg_pin`` group of type
``primary_power`` or ``primary_ground``, whose ``voltage_name`` has an entry
in the library's ``voltage_map``. ``VSS`` is mapped to 0 V, and ``VDD`` to
the nominal voltage of the corner (0.63, 0.70 and 0.77 V at SS, TT and FF).
The top has one supply domain, so each of the 190 signal pin groups names
``VDD`` as its ``related_power_pin`` and ``VSS`` as its
``related_ground_pin``.

``make handoff-top`` compares the models of SS, TT and FF with flat timing
before it finishes. The functional timing session of each corner writes,
for the worst setup and the worst hold path of each port bus in its port
report, the flat figure of that path. For an input it is the slack without
clock uncertainty, and for an output the arrival at the port.
``flow/scripts/handoff_compare.tcl`` then reads the late and early models
in OpenSTA (``sta``) as the maximum and minimum library of one instance in
a chip netlist. It applies the clocks, the driving cell and the loads of
the functional constraints, with the flat arrival at each input port as its
input delay, and times the same port, edge and check. The difference is the
slack with the models less the flat slack, so a positive value is
optimistic. A difference beyond 10 ps fails the target. This is the bound
that the specification sets on model against flat slack at the tile ports.
It covers what a model cannot follow. The models are timed with ideal edges
at the ports, while the functional driving cell gives the ``clk`` port a
slew of 36.6 ps at SS, and the output loads of 4 and 10 fF lie between
index points or 1.5 fF below the first one. The latest outputs of ``clk``
lie 8.6 to 8.8 ps earlier in the models at SS, the largest differences
found, and 2.2 to 2.6 ps earlier at FF. The paths from ``rst_n`` and
``cfg_rst_n`` are bounded by ``set_max_delay`` and are not compared,
because no model arc stands for them.

The functional timing session of each corner also writes the earliest and
latest insertion of each edge of ``clk`` and ``cfg_clk``, found as for the
models (``flow/scripts/handoff_clock.tcl``) but with the functional driving
cell on the clock ports. The comparison reads the insertion of the instance
with ``report_clock_latency -include_internal_latency``, which is the delay
of the driving cell into the clock pin of the model plus the model's clock
tree path. A chip that balances its clock tree against the model moves the
clock of every path between chip and top by the error of the insertion, so
that error reaches the slack unchanged and the same 10 ps bound applies.
The flat figures rest on the same computation and tile view as the models.
This part of the comparison therefore checks how the insertion is written
into the models and read by a chip, and what the ideal edge leaves out, but
not the computation itself, which was compared by hand with ``make
top-clock`` as described below.

The range of the differences is listed below for the models of this
hand-off, and for the earlier models without derates, read as both
libraries, in the same comparison. Each range holds the worst path of every
bus that has the figure, or both edges of both clocks. The insertion rows of
the earlier models were taken with the models of the previous hand-off,
whose clock tree paths are those of ``write_timing_model``, as in the models
without derates.

==================  ==================  ==================  ==================  ==================
Figure              Earlier, SS         Earlier, FF         Delivered, SS       Delivered, FF
==================  ==================  ==================  ==================  ==================
Input setup         +27.5 to +61.1 ps   +17.5 to +38.6 ps   -1.3 to +8.6 ps     +0.7 to +2.3 ps
Input hold          +33.2 to +46.5 ps   +16.2 to +30.5 ps   -1.8 to +5.2 ps     +0.5 to +0.9 ps
Latest output       +37.8 to +76.0 ps   +21.3 to +55.8 ps   +6.1 to +8.8 ps     +2.2 to +2.6 ps
Earliest output     +35.3 to +69.0 ps   +25.2 to +41.1 ps   -5.3 to -3.3 ps     -1.4 to -1.1 ps
Latest insertion    +25.8 to +166.5 ps  +16.6 to +115.8 ps  +6.1 to +8.7 ps     +2.2 to +2.7 ps
Earliest insertion  +14.5 to +16.8 ps   +12.3 to +13.2 ps   -5.3 to -3.3 ps     -1.5 to -1.1 ps
==================  ==================  ==================  ==================  ==================

The largest difference is 8.77 ps at SS (``drive_valid[6]``, latest
output) and 2.66 ps at FF (``cfg_clk``, latest insertion of the falling
edge). At TT the differences lie between -2.8 and +4.8 ps, and the largest
is 4.80 ps (setup at ``reg_wdata[23]`` and the latest insertion of ``clk``
on the falling edge). Every corner passes. The comparison reports are
``timing/hpg_top_models_SS.txt``, ``_TT.txt`` and ``_FF.txt``.

The clock tree paths of the delivered models are listed below, against
those that ``write_timing_model`` wrote.

=====================================  ==========  ==========  ==========  ==========
Arc                                    Written,    Delivered,  Written,    Delivered,
                                       SS          SS          FF          FF
=====================================  ==========  ==========  ==========  ==========
``clk`` minimum, rising edge           394.4 ps    374.7 ps    275.6 ps    261.8 ps
``clk`` minimum, falling edge          420.4 ps    399.4 ps    291.4 ps    276.8 ps
``clk`` maximum, rising edge           345.3 ps    503.1 ps    240.0 ps    346.6 ps
``clk`` maximum, falling edge          509.8 ps    535.3 ps    257.5 ps    370.7 ps
``cfg_clk`` minimum, rising edge       374.7 ps    356.0 ps    270.2 ps    256.7 ps
``cfg_clk`` minimum, falling edge      407.4 ps    387.0 ps    293.4 ps    278.7 ps
``cfg_clk`` maximum, rising edge       392.4 ps    412.1 ps    284.5 ps    298.8 ps
``cfg_clk`` maximum, falling edge      426.0 ps    447.3 ps    309.3 ps    324.8 ps
=====================================  ==========  ==========  ==========  ==========

The latest insertion of ``clk`` is taken at the clock pin of tile 6 with the
tile's own tree, except on the falling edge at SS, where it is the clock
pin of ``u_sequencer.ram_wdata[45]``. The earliest is the clock pin of
coordinate SRAM 3, except on the rising edge at FF, where it is
``u_sequencer.elem_first[9]``. Those of ``cfg_clk`` are
``u_regport.reg_rdata[29]`` and ``u_regport.reg_rdata[8]``.

The computation was also run by hand on the same database with the
functional constraints and without derates, as ``make top-clock`` reads the
tree (section 4). It gives the latest insertion of ``clk`` as 500.5 ps at SS
and 338.3 ps at FF, and that of ``cfg_clk`` as 403.6 and 289.6 ps, equal to
the root-to-register figures of ``make top-clock``, which also counts each
tile through its view and the SRAM clock pins as registers. The earliest
figures differ, because ``make top-clock`` reads the late arrival at every
pin (430.3 ps at SS at its earliest, an SRAM clock pin), while a clock tree
path minimum is an early arrival, 414.4 ps without derates at the clock pin
of coordinate SRAM 3. Early and late arrivals differ even without derates,
since the two analyses load each net with a different capacitance
(17.29 against 17.90 fF at the output of the first trunk buffer at SS). Flat timing
through the tiles' own trees (``make checks-clock``) gives 499.3 ps at SS
and 336.6 ps at FF from the root to the latest flop, 1.2 and 1.7 ps below
the figures above. The delivered maxima, 503.1 ps at SS and 346.6 ps at FF,
carry the late derate and start from an ideal edge at the port, whereas the
figures of this paragraph carry no derate and include the functional
driving cell.

``make handoff-top`` also reads every view back. The abstract is read as a
library into an OpenROAD session that also holds the final database. Its
``VDD`` and ``VSS`` must carry ``USE POWER`` and ``USE GROUND``, their M9
rectangles must be the M9 straps of their nets in the database, one for
one, and no other pin may touch one of them on its layer. OpenSTA
(``read_liberty`` in a new OpenROAD session) and Yosys (``read_liberty
-lib``) must each load every model without error, and the cell's port bits
must match those of ``hpg_top.v`` in name and direction. OpenSTA must also
find ``VDD`` and ``VSS`` as ``pg_pin`` groups of power and ground type, each
with a ``voltage_name`` that the ``voltage_map`` lists. Every signal pin
group must name a ``related_power_pin`` and a ``related_ground_pin``, in the
group itself or in its bus group. The first must name a ``pg_pin`` of power
type and the second one of ground type. A view that fails
to load, fails a comparison or differs from flat timing beyond the bound
fails the target. The results of this hand-off are listed below, together
with copies of the views that were broken by hand to see each check fail.
The rows of the abstract and of the single SS model were made on the
hand-off of top_13_eco_hold_margin, whose final database is the same, and
the rows of the late and early models on this database, those with 22
figures before the clock insertion was added to the comparison. The broken
copies of the late and early models were read by hand with the scripts of
``make handoff-top``. ``make handoff-faults`` repeats fourteen of the
readback rows on copies of the current abstract and late SS model that
``tests/cases/handoff/break_views.py`` breaks: the five abstract rows, and
the model cut short at 100,000 bytes, without ``refresh_trigger``,
with ``VDD`` as an input pin, without the ``VDD`` group, with ``VSS`` of
power type, without the ``VDD`` voltage entry, without ``voltage_name`` on
``VSS``, without the power relation at ``refresh_trigger`` and with
``reg_ack`` related to ``clk``. In run top_18_abutment_straps each of the
fourteen failed its readback check with the expected line, and ``make
signoff`` runs the target after the top's hand-off. Make does not repeat
the three other readback rows (the previous hand-off's model, ``VSS`` as
power pin of ``drive_code[5]`` and the relation in the bus group) or the
eight rows of model comparisons and tile views that follow them.

=====================================================  ===============================================
View                                                   Result
=====================================================  ===============================================
``hpg_top.lef``                                        pass, 29 ports of each net, equal to its straps
Late and early models at SS, TT and FF                 pass, 190 ports, both ``pg_pin`` groups, and
                                                       190 signal pins related to both
Late and early models at SS against flat timing        pass, 30 figures, largest 8.69 ps
                                                       (8.77 ps in top_14_clean_eco_margin)
Late and early models at TT against flat timing        pass, 30 figures, largest 4.77 ps
                                                       (4.80 ps)
Late and early models at FF against flat timing        pass, 30 figures, largest 2.66 ps
                                                       (2.66 ps)
Abstract with the grid's boundary pins only            fail, ``VDD`` lacks 29 of 29 straps
Abstract without one ``VDD`` strap                     fail, ``VDD`` lacks 1 of 29 straps
Abstract with an extra ``VDD`` rectangle               fail, 1 rectangle that is not a strap
Abstract with ``USE SIGNAL`` on ``VSS``                fail, ``VSS`` is not ``USE GROUND``
Abstract with an M9 ``clk`` shape on ``VDD``           fail, ``clk`` touches ``VDD`` on M9
SS model cut short at 100,000 bytes                    fail, syntax error at line 2351 in both tools
SS model without ``refresh_trigger``                   fail, 1 port missing
SS model with ``VDD`` and ``VSS`` as input pins        fail, ``VDD`` is a plain input pin
SS model without the ``VDD`` group                     fail, no ``pg_pin`` ``VDD``
SS model with ``VSS`` of ``primary_power``             fail, ``VSS`` of power type
SS model without the ``VDD`` voltage entry             fail, no ``voltage_map`` for ``VDD``
SS model without ``voltage_name`` on ``VSS``           fail, no ``voltage_name``
SS model of the previous hand-off                      fail, 190 signal pins lack a supply
SS model, no power relation at ``refresh_trigger``     fail, 1 signal pin lacks a supply
SS model, ``reg_ack`` related to ground pin ``clk``    fail, ``clk`` is not a ``pg_pin``
SS model, ``VSS`` as power pin of ``drive_code[5]``    fail, ``VSS`` is a ``pg_pin`` of
                                                       ``primary_ground``
SS model, ``drive_code`` related in its bus group      pass, the pins take both from their bus
SS early model copied from the late model              fail, 5 of 22 figures, earliest output +63.9
                                                       to +131.8 ps
SS late model timed without the derates                fail, 11 of 22 figures, setup and latest
                                                       output +27.5 to +61.7 ps
Earlier SS models, without derates, as both libraries  fail, 22 of 22 figures, up to +76.0 ps
Earlier FF models, without derates, as both libraries  fail, 22 of 22 figures, up to +55.8 ps
Previous SS models, clock tree paths as written        fail, 8 of 30 figures, all insertions,
                                                       up to +166.5 ps
Previous FF models, clock tree paths as written        fail, 8 of 30 figures, all insertions,
                                                       up to +115.8 ps
SS models with the tile's insertion without derate     fail, 1 of 30 figures, latest insertion of
                                                       ``clk`` on the rising edge, +15.4 ps
SS tile view without ``is_macro_cell``                 fail, the view of ``hpg_tile`` has clock
                                                       tree paths but is not a macro cell
=====================================================  ===============================================

One chip-level use of the abstract was tried by hand, and is not repeated
by make. In a new OpenROAD session with the kit's technology LEF, the
abstract was placed in an empty block of 300 by 640 um, and ``pdngen`` built
``Pad`` straps of 8 um for each net at a 50 um pitch, with a macro grid that
joins M9 to ``Pad``. Each of the 29 straps of each net received 11 V9 vias,
319 for each net. The abstract with the boundary pins only stopped ``pdngen``
with PDN-0006 (``VSS on M8 is blocked by obstructions on M9``).

The limits of the views that still stand are listed below.

* Setup, hold, clock-to-output and the clock tree paths are timed with
  ideal edges at the input and clock ports, so they do not follow the slew
  that the chip presents. With the functional driving cell the models are
  up to 8.8 ps optimistic at SS, and the latest insertion of ``clk`` lies
  8.7 ps early. The clock tree paths are scalars without an index of input
  slew.
* The clock tree paths count each tile's own insertion from its timing view,
  up to 133.8 ps at SS, where the flat tree of a tile reaches 129.1 ps
  (section 4).
* The flat figures of the clock insertion in the scripted comparison rest
  on the same computation and tile view as the models. The computation was
  compared with ``make top-clock`` and ``make checks-clock`` by hand only.
* The supply relations are checked by the project's readback alone. OpenSTA
  and Yosys load them without using them, and no tool that checks supply
  relations has read the models.
* The clock-to-output tables at the largest index points hold slews of up
  to 3.9 ns at ``reg_rdata``, because the wire to the port is in them. The
  chip's own slew limit at the pin must be met with a load near the first
  index points.
* A path from ``rst_n`` or ``cfg_rst_n`` is modelled as a recovery check at
  the synchronizers, while the functional constraints bound it with
  ``set_max_delay`` from the port. It is not compared with flat timing.
* The area of the cell is the sum of the areas of its instances,
  64,889 um2, and not the outline of section 2.
* The M9 obstruction covers the supply ports. ``pdngen`` connects through
  it, but no other chip-level tool has read the abstract.
* The models hold no leakage or internal power.
* The SRAM models have one typical view for every corner, so every arc whose
  path starts or ends at an SRAM is an estimate.
* The comparison covers the worst setup and hold path of each port bus and
  the insertion of both edges of both clocks, 30 figures at each corner,
  and not every port and edge. No chip-level design has timed the top
  through these models beyond the one-instance netlist of the comparison,
  and no clock tree tool has balanced against their clock tree paths.

10 Open items
=============

No row stands in the pending list of the sign-off configurations, and both
levels pass the release bars (run top_18_abutment_straps). The items below
are estimates or limits of the hand-off, not misses.

The narrowest timing margin of top_17_rtl_mends, +9.8 ps of hold at FF,
rests on no SRAM view. The narrowest on a path at an SRAM, +11.8 ps of hold
at FF, is an estimate (section 8).

The hand-off itself has the gaps below.

* The top's LEF and Liberty views have the limits listed in section 9.4.
  They model the functional mode only. The late and early models are held
  to flat timing at SS and FF by ``make handoff-top``, at the ports and at
  the clock insertion, in a netlist with one instance, but no chip-level
  design has used them.
* The SPEF of each corner is one extraction, because the kit's rules have a
  single process corner.
* The SRAMs are ``fakeram`` models with one typical timing view and an
  abstract layout, so the figures of every path at an SRAM, the power and
  the drop are estimates (section 8).

11 Releases 1.4 and 1.5
=======================

11.1 Revision 2 register
------------------------

Release 1.4 is revision 2 of the design. Revision 2 adds the read-only
register ``SWEEPS`` at word address 0x007, which counts sweep starts, and
reads ``ID`` as 0x4850_4702. The Starogard-HPG interface specification,
sections 4.6, 4.7 and 5, gives the register, both revisions of the register
map and the outcome where a ``SWEEPS`` read meets a sweep start, a reset or
scan shift. Software that reads ``ID`` tells the revisions apart, since
revision 1 reads 0x4850_4701 and reads 0x007 as zero. Releases 1.3 and 1.4
both read 0x4850_4702.

The register adds no port. Its registers lie on chain 8 with the other
compute-domain flops of the top, and the longest chain is still a tile chain
of 3,192 flops (section 6.1).

11.2 Status, configuration reset and segments
----------------------------------------------

Three behaviours of release 1.4 at the ports are listed below. The
Starogard-HPG interface specification, sections 1.2, 3.1 and 4.2, gives
their figures, and the release notes compare them with release 1.3.

=================================  ===============================================
Behaviour                          Where it is given
=================================  ===============================================
``STATUS.ARMED``                   ``ARMED`` falls in cycle ``s + 10`` after the
                                   sweep start ``s`` that performs the exchange,
                                   however closely further sweep starts follow
                                   (interface specification, section 4.2).
Configuration reset of the         Interface specification, section 1.2, and
register port                      section 5 above.
``SEGMENTS``                       The tile is hardened at 32 segments and the
                                   top is laid out only at 32. A top elaborated
                                   at 16 from the sources selects segment and
                                   fraction for 16 in every tile (the
                                   Starogard-HPG specification, sections 2 and
                                   3.4).
=================================  ===============================================

The minimum length of ``cfg_rst_n`` is five ``cfg_clk`` cycles (section 5).

11.3 Layout
-----------

The top of release 1.4 is a new place and route from the sources, run
top_17_rtl_mends, and every figure of sections 2 to 8 and 10 comes from it.
Its outline, pins, tile, supply grid and bumps are those of release 1.2, and
so are the constraints of both modes. Chain 8 holds 1,669 flops, among them
the 17 registers of ``SWEEPS`` and the 4 of the exchange count, and chain 9
holds 82, among them the port's reset register.

Release 1.3 made revision 2 as an all-layer ECO on the final top database of
release 1.2. The scripts of that ECO are kept under ``eco/rev2`` and run at
commit 4f16ca7.

11.4 Straps between abutted tiles
---------------------------------

The cascade and scan nets between neighbouring tiles, 803 cascade and 88
scan nets, join an output pin of one tile to an input pin of the next. The
pins are M5 shapes of 0.024 x 0.2 um at the tiles' common edge, and the two
pins of a net touch end to end, so the router gives these nets no wire.
From release 1.5 the top's final database carries one strap on each: an M5
wire of the pins' width along their common centre line, 0.2 um long from
the centre of one pin to the centre of the other, joined to both pins. With
its end extensions it spans 0.224 um and lies inside the two pin shapes, so
the merged GDS holds no metal that the tiles' pins do not already hold. The
strap is laid after the last route of the post-route ECO stage
(``flow/top/straps.tcl``, run by ``make top-eco-finish``), and
``make checks-abutment`` holds every strap inside its pins and finds the
net in the top's SPEF with both pins.

The top's extraction, and so the hand-off SPEF of each corner, now gives
these nets, each with a resistance of 4.25 ohm and 0.016 to 0.021 fF of
wire in run top_18_abutment_straps. The tile's SPEF already holds the same
pin metal on each side, so that metal is counted twice, which is
pessimistic by that amount. The top's pins and outline do not change, and
its LEF abstract written from the strapped database equals the one written
from the database without straps, apart from its header line.

