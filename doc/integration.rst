==========================================
Starogard-HPG integration notes
==========================================

1 Design
========

Starogard-HPG is delivered as one hard macro, ``hpg_top``, which holds twelve
abutted instances of the hardened tile ``hpg_tile``, twelve
``fakeram7_2048x39`` coordinate SRAMs and one ``fakeram_256x64`` curve SRAM of
the ASAP7 kit. The top routes signals on M1 to M7 and carries its supply mesh
on M8 and M9. The function, the timing of a refresh and the floorplans are
given in the Starogard-HPG specification, and every port and register in the
Starogard-HPG interface specification.

2 Hand-off views
================

The tile is hardened once, and its views are deliverables of their own.
``make tile-views`` runs the tile through ``tile-cts``, ``tile-grt``,
``tile-route`` and ``tile-gds`` and writes the views below to
``build/tile/views``.

==============================  ==============================================
View                            File
==============================  ==============================================
GDS                             ``hpg_tile.gds``
LEF abstract                    ``hpg_tile.lef``
Liberty at SS, TT and FF        ``hpg_tile_ss.lib``, ``hpg_tile_tt.lib``,
                                ``hpg_tile_ff.lib``
Netlist                         ``hpg_tile.v``
SPEF                            ``hpg_tile.spef``
SDC, functional mode            ``hpg_tile.sdc``
==============================  ==============================================

Until the tile is routed, ``make top-tile-abstract`` writes a LEF and SS, TT
and FF models from the placed tile to ``build/top/tile_abstract``, and the
top flow uses those.

The top flow in ``mk/top.mk`` has the targets ``top-synth``,
``top-floorplan``, ``top-place``, ``top-report``, ``top-early`` and
``top-image``, and so stops after placement. No target yet writes the top's
GDS, LEF, Liberty, netlist or SPEF. The top's constraints are
``constraints/hpg_top_func.sdc`` and ``constraints/hpg_top_shift.sdc``, one
file a mode. They set the port delays with ``at_mean_arrival`` from the
installed sign-off tools, which must therefore be present where they are
read.

3 Clocks and resets
===================

The clocks are listed below.

=============  =======================  ===========  ==========================================
Clock          Functional mode          Shift mode   Notes
=============  =======================  ===========  ==========================================
``clk``        889 ps (1.125 GHz)       10 ns        27 ps setup and 8 ps hold uncertainty
``cfg_clk``    10 ns (100 MHz)          10 ns        asynchronous to ``clk``
=============  =======================  ===========  ==========================================

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. ``test_mode`` bypasses both
synchronizers for scan. Both clocks must run while either reset is asserted.
The minimum lengths are listed below.

===============  ==========================================================
Reset            Minimum length
===============  ==========================================================
``rst_n``        64 ``clk`` cycles and five ``cfg_clk`` cycles (50 ns)
``cfg_rst_n``    five ``cfg_clk`` cycles (50 ns)
===============  ==========================================================

The top and every tile leave the compute reset together on the fifth ``clk``
edge, counting as the first the edge at which the synchronizer samples
``rst_n`` high. No trigger or register access is taken before then. The constraints bound the arrival of
both reset inputs to 889 ps so that every synchronizer of a domain enters
reset in the same cycle. Their removal is not timed. What a reset of one
domain alone does to a register access in flight is stated in the
Starogard-HPG interface specification, section 1.

4 Register port
===============

The register port is a four-phase handshake on ``cfg_clk`` with a 12-bit
word address and 32-bit data. The host drives ``reg_write``, ``reg_addr`` and
``reg_wdata``, raises ``reg_req`` and holds all four until ``reg_ack`` rises.
Read data is valid on ``reg_rdata`` while ``reg_ack`` is high. The host then
lowers ``reg_req``, and the port lowers ``reg_ack``.

Some writes are not acknowledged until an earlier command has progressed,
and a curve update issued while a bank exchange is armed completes only
after a refresh has been triggered. Loading all coordinates takes 49,152
writes. The registers and these rules are given in the Starogard-HPG
interface specification, sections 3.1, 4 and 5.

5 Port timing
=============

Port delays count from the mean clock arrival at the top's registers. The
budgets of the functional interfaces are listed below. Minimum delays are
0 ps.

========================================================  ===========  =========  ======  ==========================
Ports                                                     Clock        Direction  Delay   Edge
========================================================  ===========  =========  ======  ==========================
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``   ``cfg_clk``  in         5 ns    north
``reg_ack``, ``reg_rdata``                                ``cfg_clk``  out        5 ns    north
``refresh_trigger``                                       ``clk``      in         400 ps  north
``drive_valid``, ``drive_code``                           ``clk``      out        445 ps  east, level with each tile
========================================================  ===========  =========  ======  ==========================

Every input, the clocks included, is taken as driven by a
``BUFx4_ASAP7_75t_R``. The drive outputs carry 4 fF, the serializer flop
beside each pin, and the register port and scan outputs 10 fF. Paths between
the two clocks are bounded to 889 ps and carry no hold check. The scan port
budgets and the derivation of these figures are given in the Starogard-HPG
top level floorplan, clocks and budgets, section 4.

6 Power
=======

For the static IR analysis the SRAMs are taken at the figures below, which
are assumed, not derived from the SRAM models.

=====================  =====  ============
Macro                  Count  Power
=====================  =====  ============
``fakeram7_2048x39``   12     4 mW each
``fakeram_256x64``     1      2 mW
=====================  =====  ============

The static drop limit of 2% of the supply per rail is shared as 0.5% inside
the tile and 1.5% in the top's grid. The supply sources on M9 are placed as
the Starogard-HPG top level floorplan, clocks and budgets, section 3.2,
states. The activity for cell power is
taken from the workload run of the testbench.

7 Scan
======

The design has nine scan chains. Chains 0 to 7 shift on ``clk`` from
``scan_in[7:0]`` on the south edge through the top's compute-domain flops and
then up the twelve tiles by abutment to ``scan_out[7:0]`` on the north edge.
Chain 8 shifts on ``cfg_clk`` and holds the configuration-domain flops. In
shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at
10 ns. Every clock gate is open while ``scan_en`` is high.

Every scan flop is an ``SDFHx1``, which has only an inverted output, so each
chain segment inverts and a pattern must allow for the inversions along its
chain.
Each tile chain ends in a ``DLLx1`` lockup latch at the tile's north edge, so
neighbouring tiles may be clocked up to half a period apart while shifting.
In the tile each chain holds 265 or 266 flops (tile_03_placed).

8 Status and estimates
======================

The design is not signed off. The work done so far is listed below by run.

=====================  ========================================================
Run                    Result
=====================  ========================================================
tile_03_placed         tile through detailed placement, 10,166 cells, setup
                       worst slack +52.0 ps at SS in functional mode with ideal
                       clocks, hold -39.2 ps before repair
top_04_adders          top through placement with the tiles as placed
                       abstracts, setup worst slack -94 ps at SS, hold -15 ps
                       at FF before a clock tree
=====================  ========================================================

The following has not been done yet: the tile's clock tree, routing and
final views, and the top's clock tree, routing, GDS and hand-off views. The
top's own flops are not yet replaced by scan flops or stitched, so chain 8
and the top's part of chains 0 to 7 do not exist yet. Static IR, DRC, LVS,
the comparison of the tile models with flat timing, and the sign-off run of
either level have not been run.

Every figure of a path that starts or ends at an SRAM is an estimate. The
``fakeram`` models have one timing view for every corner and are taken with a
10% derate, and their layouts are abstracts. The worst top path of
top_04_adders, the register port read of the coordinate SRAMs, is such a
figure.
