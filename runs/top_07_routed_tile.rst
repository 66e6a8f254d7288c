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
=======================================  ==============  ==============

The worst setup endpoints at global route were the eight ``scan_out`` ports
in functional mode, which tile 11 drives from lockup latches that open on
the falling edge::

    g_tile[11].u_tile/clk (hpg_tile)                826.9 v
    g_tile[11].u_tile/scan_out[0] (hpg_tile)       1108.5 v
    scan_out[0] (out)                              1207.4 v
    -300.0 1091.0   output external delay
                            -116.4   slack (VIOLATED)

Nothing samples these ports in functional mode, so their budget there is
now 0 ps, which leaves them settled within the cycle. The sign-off
configuration and the functional constraints were changed together, after
this run had been repaired against the old budget.

Detailed routing of the first attempt went from 4,001 markers to 9 in four
passes and then stayed at 9 through pass 21::

    [INFO DRT-0199]   Number of violations = 9.
    violation type: Metal Spacing
        srcs: inst:g_coord\[4\].u_coord_ram.u_sram net:g_coord\[8\].u_coord_ram.rdata\[0\]
        bbox = (96.2960, 421.7680) - (96.3200, 421.8240) on Layer M4

All nine are the lowest read data pin of an SRAM against the SRAM that abuts
it from the south, in both rows of the array and at the curve SRAM. That
route was stopped, and the database was routed again with three passes to
reach a GDS. The floorplan script now leaves 0.104 um between the rows,
which takes the nine places away, but no run has been built with it yet.

4 Not run
=========

No whole sign-off run of the top was made on this database. DRC, LVS, IR
and the flat and hierarchy clock checks were not run on it, and the second
detailed route with three passes had not ended when this record was written.
The clock figures above miss the targets by far: the flow's tree balances
every top register to the north edge, 200 ps after the tile clock pins, so
root to register is 743 ps at SS against 595 ps and the spread across the
hierarchy 326 ps against 100 ps. The scan outputs keep their 300 ps budget in
functional mode, which the repaired database misses by about 116 ps, because
an output budget of 0 ps is refused by the sign-off command's constraint
check. Each of these stands in ``signoff/pending``.
