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

The design is not signed off. Every figure below names the run that gave it,
and section 10 lists what is still open. The top run is top_09_clock_trunk on
the views of tile run tile_09_trunk_tree. Both were built from the RTL with
nine scan chains, and the present RTL has ten (section 6).

2 Outline
=========

The outline of top_09_clock_trunk is listed below beside the outline that the
plan sets for the next run.

.. note::

   The outline changes with the next run. Its measured figures then replace
   the top_09_clock_trunk column, and the pin and bump positions of sections
   3.2 and 7 move with the die height.

======================  ======================  ==============================
Figure                  top_09_clock_trunk      Next run, planned
======================  ======================  ==============================
Die width               210.816 um              about 211 um
Die height              604.800 um              542 to 568 um, on a 2.16 um
                                                grid
Die area                127,502 um2             at most 120,000 um2
Aspect ratio            2.9:1                   2.6:1 to 2.7:1
Tile stack              12 tiles of 77.76 x     12 tiles of the rebuilt tile
                        38.88 um, 466.56 um
Signal layers           M2 to M7                M2 to M7
Supply layers           M8 and M9 mesh          M8 and M9 mesh
======================  ======================  ==============================

The tiles are stacked from tile 0 in the south to tile 11 in the north. The
coordinate SRAMs lie west of the stack, the control logic and the curve SRAM
under them, and a strip east of the stack holds the drive port buffers. The
floorplan is derived in the Starogard-HPG top level floorplan, clocks and
budgets, section 1.

In the redrawn outline the curve SRAM touches the south edge and the western
SRAM column the west edge. A block placed against the top along these edges
must keep 0.1 um of M4 clear of the boundary, as it must along the edges that
carry the top's pins, because an SRAM pin may lie on the boundary.

3 Ports
=======

3.1 Budgets
-----------

Port delays count from the mean clock arrival at the top's registers, and
every minimum delay is 0 ps. The table gives the budget of each functional
interface and its worst slack in top_09_clock_trunk, setup at SS and hold at
FF in functional mode, from the hand-off timing reports.

========================================  =======  ===========  ========  ==========  ========
Ports                                     Edge     Clock        Delay     Setup       Hold
========================================  =======  ===========  ========  ==========  ========
``refresh_trigger``                       north    ``clk``      400 ps    115.8 ps    34.9 ps
``drive_valid``, ``drive_code``           east     ``clk``      445 ps    264.0 ps    57.3 ps
``reg_req``, ``reg_write``,               north    ``cfg_clk``  5 ns      3,944.3 ps  242.4 ps
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``                north    ``cfg_clk``  5 ns      4,112.6 ps  330.4 ps
========================================  =======  ===========  ========  ==========  ========

Every input, the clocks included, is taken as driven by a
``BUFx4_ASAP7_75t_R``. The drive outputs carry 4 fF, the serializer flop
beside each pin, and the register port and scan outputs 10 fF. The arrival
of ``rst_n`` and ``cfg_rst_n`` is bounded to 889 ps, which they meet with
855.1 ps and 340.5 ps to spare at SS, and their removal is not timed. Paths
between the two clocks are bounded to 889 ps and carry no hold check.
``scan_en`` and ``test_mode`` are static in each mode. The scan ports are
given in section 6, and the derivation of every budget in the Starogard-HPG
top level floorplan, clocks and budgets, section 5.

3.2 Pin positions
-----------------

Pins lie on M4 on the east and west edges and on M5 on the north and south
edges. The floorplan script places each group by rule from the tile and SRAM
views, and the positions below are those of top_09_clock_trunk.

======  ===========================================  ==========================================
Edge    Ports                                        Position
======  ===========================================  ==========================================
East    ``drive_valid[k]``, ``drive_code[6k+5:6k]``  level with the drive pins of tile ``k``
West    ``clk``, ``rst_n``, ``scan_en``,             3.84 um apart at the middle of the
        ``test_mode``                                control region, ``clk`` at y = 49.69 um
North   ``cfg_clk``, ``cfg_rst_n``, ``reg_*``        0.96 um apart, centred over the SRAM array
North   ``refresh_trigger``                          above the middle of the feed channel
North   ``scan_out[7:0]``                            above the ``scan_out`` pins of tile 11
South   ``scan_in[7:0]``                             below the ``scan_in`` pins of tile 0
======  ===========================================  ==========================================

The pins of chains 8 and 9 take their positions from the next run.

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
of top_09_clock_trunk are listed below. Those of ``clk`` are flat timing over
every flop of the top and the twelve tiles, without the OCV derates
(``make checks-clock``). That of ``cfg_clk`` is from the hand-off timing
report, with the 5% derates.

=================================================  ===================  ===================
Figure                                             SS                   FF
=================================================  ===================  ===================
``clk`` port to the tile clock pins                349.5 to 367.1 ps    238.5 to 252.4 ps
``clk`` port to every flop                         432.0 to 501.4 ps    296.9 to 342.7 ps
Skew across the hierarchy                          69.4 ps              45.7 ps
Tile clock pin to its flops, largest               130.6 ps             86.4 ps
``cfg_clk`` port to the latest register            511.4 ps             372.4 ps
=================================================  ===================  ===================

The specification limits the path from the root to any flop to 595 ps and
the skew across the hierarchy to 100 ps. Because the port budgets of section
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

No trigger or register access is taken before edge 6. After a configuration
reset alone the register port takes a new request from the third
``cfg_clk`` edge at which its synchronizer samples ``cfg_rst_n`` high. What
a reset of one domain does to an access in flight is stated in the
Starogard-HPG interface specification, section 1.

6 Scan
======

6.1 Chains
----------

The present RTL has ten scan chains, listed below. Chains 0 to 7 run port to
port through the tile stack by abutment, and the top's own flops have chains
8 and 9 with a port pair each. The lengths are those of tile_09_trunk_tree
and top_09_clock_trunk.

=======  ===========  =========================================  ===========================
Chain    Clock        Route                                      Length
=======  ===========  =========================================  ===========================
0 to 7   ``clk``      ``scan_in[k]``, tiles 0 to 11, each        3,180 or 3,192 flops and
                      ending in a lockup latch, ``scan_out[k]``  12 latches
8        ``clk``      ``scan_in[8]``, the top's ``clk`` flops,   1,637 flops in run 09, and
                      ``scan_out[8]``                            11 more in the present RTL
9        ``cfg_clk``  ``scan_in[9]``, the top's ``cfg_clk``      81 flops
                      flops, ``scan_out[9]``
=======  ===========  =========================================  ===========================

top_09_clock_trunk itself has the nine chains of the earlier RTL. There the
top's ``clk`` flops lead chains 0 to 7 ahead of tile 0 (3,384 to 3,397 flops
and 13 latches a chain), and chain 8 holds the ``cfg_clk`` flops, so its
``scan_in`` and ``scan_out`` are nine bits wide. The four flops of the reset
synchronizers have an asynchronous reset and stay off the chains.

Every scan flop is an ``SDFHx1``, which has only an inverted output, so each
stage inverts. A chain delivers its input after as many cycles as it has
flops, inverted where the number of inverting stages is odd. The trace of
``make checks-scan-top`` gives the length and polarity of every chain.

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
both directions, with ``VSS`` offset 25 um from ``VDD`` in x and y. The 48
``VDD`` bumps are at (36.7 + 50i, 36.7 + 50j) um and the 48 ``VSS`` bumps at
(11.7 + 50i, 11.7 + 50j) um, each feeding the strap beneath it at three
points across a 16 um pad. These positions fill the die of
top_09_clock_trunk and follow the die height of the next run.

The static drop limit of 2% of the supply per rail is shared as 0.5% inside
the tile and 1.5% in the top's grid. The drop that the block takes in
top_09_clock_trunk is listed below, at TT (0.70 V) and at the workload's
power, from the hand-off IR report (``make checks-ir``).

======  ===========  ===========  ===========  =======
Rail    Tile         Top          Sum          Limit
======  ===========  ===========  ===========  =======
VDD     0.200%       0.550%       0.750%       2.0%
VSS     0.177%       0.603%       0.780%       2.0%
======  ===========  ===========  ===========  =======

The workload draws 153.5 mW at TT over its refresh window, 4.556 mW of it in
each tile (tile_09_trunk_tree). The SRAMs are taken at the power of their
models plus the specification's 4 mW for each ``fakeram7_2048x39`` and 2 mW
for the ``fakeram_256x64``, which is 91.8 mW for the thirteen.

8 SRAM models
=============

The ``fakeram`` macros have one typical timing view for every corner, which
the constraints derate by 10% instead of the 5% of the cells, and their
layouts are abstracts. Every figure of a path that starts or ends at an
SRAM, and the drop and power of section 7, are therefore estimates. The
worst setup paths of top_09_clock_trunk end at the row copies of the SRAM
write data.

9 Hand-off views
================

9.1 Files
---------

``make handoff`` writes the views and reports of both levels under
``build/handoff``. It runs ``make handoff-tile``, which builds the tile to
its views, and then ``make handoff-top``, which builds the top on them and
runs the sign-off of both levels, whose reports the top's hand-off reads.
Each then collects its files. The tile's files are listed below.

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
``hpg_top.v``                       final netlist
``hpg_top_ss.spef`` and so on       parasitics at SS, TT and FF
``hpg_top_func.sdc``,               constraints of each mode
``hpg_top_shift.sdc``
``timing/hpg_top_MODE_CORNER.rpt``  worst slack, clock latency, worst paths and
                                    slack by port bus, with the worst path of
                                    each bus, for each mode at SS and FF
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
``TOP_VARIANT``            top database, default ``base``
``TOP_TILE_VIEWS``         tile views, default ``build/tile/views``
``HANDOFF_DIR``            output folder, default ``build/handoff``
``HANDOFF_BUILD``          empty to take databases, views and sign-off
                           reports as they stand
``HANDOFF_THREADS``        threads of each session, default 4
=========================  ====================================================

A missing input fails the target. The tile views must hold the tile
database's GDS. The tile's sign-off report must list that GDS, and the top's
must list the top's GDS, the tile views' GDS and the top's two SDC files,
each with the checksum of the file handed off. A timing or drop miss of the
design is written to the reports and does not stop the hand-off, but a check
that gives no verdict does.

9.3 Committed tile views
------------------------

At release, ``make views-commit`` copies the tile's LEF and three Liberty
views from the hand-off into ``views/hpg_tile``. Each carries a first line
that names its generator, and the hand-off copies carry the same line, so
that the sign-off configuration can hold the committed views to the rebuilt
ones with a ``[[rebuilt]]`` entry.

10 Open items
=============

The misses listed below stand in the pending list of the sign-off
configuration, each with the run that gave its figure.

=========================  ===============================================================
Item                       State
=========================  ===============================================================
Top slack                  top_09_clock_trunk: setup -34.6 ps at SS in functional mode
                           (40 endpoints, ``u_sequencer`` slot address to the row copies
                           of the SRAM write data), hold -16.5 ps at SS and -19.9 ps at FF
                           in both modes (``scan_in[8]`` to ``u_regport.cross_addr[6]``),
                           the same in flat timing across the hierarchy
Top slew                   top_09_clock_trunk: 6 pins over the 320 ps limit at SS,
                           worst 435 ps, on long feed-channel nets
Tile DRC                   tile_09_trunk_tree: one V1.S.2 marker on a clock trunk net
Final netlist simulation   top_09_clock_trunk: the ``startup`` run of the testbench fails
                           on the final netlist and passes on the synthesized one, cause
                           not found
Die area                   top_09_clock_trunk: 127,502 um2 against the 120,000 um2 goal,
                           redrawn in the next run (section 2)
Abutment parasitics        top_09_clock_trunk: 891 cascade and scan nets between abutted
                           tiles have no wire to extract
Scan equivalence           top_09_clock_trunk: tile 0's scan inputs, rewired by the
                           stitching of the nine-chain RTL, cannot be compared, and the
                           ten-chain RTL removes the cause
=========================  ===============================================================

The hand-off itself has the gaps below.

* The tile's LEF and Liberty views are not yet committed under
  ``views/hpg_tile``, and the sign-off configuration has no ``[[rebuilt]]``
  entry yet, because the tile is being rebuilt.
* No LEF or Liberty view of the top is written.
* The top's timing reports cover SS and FF only, and no TT report is
  written.
* The SPEF of each corner is one extraction, because the kit's rules have a
  single process corner.
* The present constraints name the ten scan ports of the present RTL. The
  hand-off of top_09_clock_trunk therefore needs the constraints that it was
  signed off with, and the next run is the first whose hand-off uses the
  present ones.
