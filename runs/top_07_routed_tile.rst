=================================================
Top run 07: routed tile views, SRAM clocks, GDS
=================================================

This run took the top from synthesis to GDS (``make top-place top-gds``
with ``TOP_TILE=routed``) on the routed tile's own views of 77.76 x 38.88 um
(144 rows), and gave the database of the sign-off run. It decided how the
SRAM clock pins join the register tree, and let timing repair use SLVT.

.. image:: top_07_routed_tile.png

The picture shows the database after global routing.

1 Cause
=======

In run 06 each SRAM took the tree buffer of its nearest register. The
western SRAMs then hung on two long wires, and the SRAMs of the north row
were clocked up to 328 ps after the mean register arrival::

    [INFO FLW-0953] post_cts: g_coord\[11\].u_coord_ram.u_sram 328 ps from the mean register arrival of 557 ps

With synthesis and repair held to LVT and RVT, global-route repair left the
blend queue paths at -254 ps.

2 Fix
=====

Each SRAM now gets a ``BUFx12`` beside the driver of a tree net, and of the
twelve tree nets nearest to the SRAM the hook keeps the one that brings the
SRAM closest to the mean register arrival at SS. Synthesis still maps to LVT
and RVT, and timing repair may now swap a cell to SLVT. The scan output of
chain 8 got a buffer of its own, because the tie cell that it replaces had
kept the flow from buffering the port.

3 Result
========

Timing was read by the flow at SS for setup and at FF for hold, with
global-route parasitics. The clock figures come from ``make top-clock`` on
the same database, with clock wires estimated on M5 and no OCV derates. The
table compares run 06 with run 07.

=======================================  ==============  ==============
Figure                                   Run 06          Run 07
=======================================  ==============  ==============
Tile view                                76.734 x 38.34  77.76 x 38.88
Setup WNS, SS, global route              -254.2 ps       -88.2 ps
Setup TNS, SS, global route              -13,424 ps      -312.7 ps
Failing setup endpoints                  521             54
Hold WNS, FF, global route               -57.8 ps        +10.0 ps
Hold buffers                             5               757
Latest SRAM after mean register, SS      328 ps          38 ps
SLVT share of own cells                  0%              10.0%
Own cells at global route                12,137          13,162
Own cell area at global route            1,684 um2       1,832 um2
Root to any register, SS / FF            not measured    743 / 598 ps
Skew across the hierarchy, SS / FF       not measured    326 / 305 ps
Neighbouring tile clock pins, SS / FF    not measured    13.8 / 13.8 ps
Same three after detailed routing        not measured    722 / 568 ps,
                                                         365 / 317 ps,
                                                         14.9 / 14.9 ps
=======================================  ==============  ==============

The worst setup endpoints at global route were the eight ``scan_out`` ports
in functional mode, which tile 11 drives from lockup latches that open on
the falling edge::

    g_tile[11].u_tile/clk (hpg_tile)                826.9 v
    g_tile[11].u_tile/scan_out[0] (hpg_tile)       1108.5 v
    scan_out[0] (out)                              1207.4 v
    -300.0 1091.0   output external delay
                            -116.4   slack (VIOLATED)

Nothing samples these ports in functional mode, but a budget of 0 ps there
is refused by the sign-off command's constraint check, so they keep 300 ps
and stand as a miss.

Detailed routing of the first attempt went from 4,001 markers to 9 in four
passes and then stayed at 9 through pass 21::

    [INFO DRT-0199]   Number of violations = 9.
    violation type: Metal Spacing
        srcs: inst:g_coord\[4\].u_coord_ram.u_sram net:g_coord\[8\].u_coord_ram.rdata\[0\]
        bbox = (96.2960, 421.7680) - (96.3200, 421.8240) on Layer M4

All nine are the lowest read data pin of an SRAM against the SRAM that abuts
it from the south, in both rows of the array and at the curve SRAM. That
route was stopped, and the database was routed again with three passes to
reach a GDS, which kept 12 markers. The floorplan script now leaves
0.104 um between the rows, which takes the nine places away, but no run has
been built with it yet.

The sign-off command judged the routed database in part (timing, placement,
macros, grid, structure, crossings). With its own extraction, setup at SS
fell to -173 ps on the shared SRAM address, whose three-pass route is longer
than the global route had it::

    fail setup/func/SS: -0.17307 ns (at least 0), u_sequencer.ram_addr[8]$_DFF_P_/QN
         to g_coord[9].u_coord_ram.u_sram/addr_in[8]; 382 of 5367 endpoints miss
    fail hold/func/FF: -0.079942 ns (at least 0), u_regs.decoded$_SDFF_PN0_/QN
         to u_blend.lower_tag[2]$_DFFE_PP_/SI; 373 of 5365 endpoints miss
    fail port_skew/func/SS/clk: 0.13053 ns (at most 0.04445)

The table lists the verdicts of that partial run.

=============================  ========  ============================================
Check                          Verdict   Figure
=============================  ========  ============================================
placement, macros, grid        pass
crossings, corners             pass
sdc, constrained, exceptions   pass
slack                          fail      setup -173 ps SS, hold -80 ps FF, shift-mode
                                         setup -211 ps from ``cfg_rst_n``
clocks                         fail      port registers 130 ps from the mean, cfg_clk
                                         tree slew 290 ps at TT
electrical                     fail      36 pins over the 320 ps slew limit at SS
parasitics                     fail      891 nets between abutted tiles unextracted
structure                      fail      two stale [[allow]] rows (now removed)
routing                        open      12 markers
levels                         open      the tile's own run failed
=============================  ========  ============================================

4 Not run
=========

DRC, LVS, power, drop and the function checks of the sign-off command were
not run on this database. The flow's own drop analysis reported 13.9% on
VDD and 14.9% on VSS against 1.5%, worst in the feed channel south of the
SRAM array, and was not investigated. The clock tree misses the latency
limit at SS and the skew across the hierarchy at both corners, as the table
above gives. Every figure that rests on the SRAM models is an estimate, and
each miss stands in ``signoff/pending``.
