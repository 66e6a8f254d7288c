=============================================
Tile run 04: clock tree and cascade branch
=============================================

This run took the placed tile of run 03 through clock tree synthesis and
timing repair at SS and FF in one session (``FLOW_VARIANT=exp1``). It decided
the tree settings, the clock gate size and the early branch of the cascade
registers.

.. image:: tile_04_clock_tree.png

1 Cause
=======

The stock tree of TritonCTS, with BUFx12 and the clock wire estimated on M5,
reached the flops 176 to 226 ps after the clock pin at SS. Every gated branch
passes three buffers, the gate and two more buffers, and the free-running
flops get delay buffers at their root to match. The cascade output budget
counts from the clock pin and leaves about 155 ps of insertion, so all 73
cascade outputs failed setup::

    Clock clk
     176.18         network latency u_curve.g_bank[1].g_segment[12].stored[8]$_DFF_P_/CLK
             225.84 network latency valid[1]$_SDFF_PN0_/CLK
    worst slack max -71.68
    worst slack min -88.58

Hold repair then stalled on the reset and cascade inputs and stopped the
step::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2211 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Larger sink clusters, macro clusters, ``-balance_levels``, a BUFx24 root and
skipped gated nets moved the latency by less than 10 ps. Upsizing the clock
gates to ICGx4 in LVT took about 8 ps off and lowered the skew from 50 to
43 ps.

2 Fix
=====

The two cascade register rows (73 south input and 73 north output registers)
now hang on a branch of their own, built after the tree by
``flow/tile/cascade_clock.tcl``: a BUFx16f root beside the clock pin, one
BUFx12 trunk for each edge and four BUFx12 leaves along it. The branch reaches
them 70 ps before the tree's mean at SS and 40 ps at FF. With only the output
row moved, hold repair of the cascade inputs still stopped at -27.9 ps,
because the tree's gated and free branches scale differently between SS and
FF and the delay needed at FF no longer fitted the setup budget at SS. With
the input row on the same branch, hold repair converged.

The figures at each try are listed below, with placement parasitics after
repair unless stated.

====================================  ============  ============  ===========  =============
Try                                   Latency SS    Setup WNS     Hold WNS     Hold buffers
====================================  ============  ============  ===========  =============
Stock tree, ICGx1 RVT                 176-226 ps    -26.1 ps      stopped      2,211
ICGx4 LVT, output row early           74-217 ps     +13.7 ps      -27.8 ps     1,738
ICGx4 LVT, both rows early            107-217 ps    +9.6 ps       +3.5 ps      1,166
Same, after global route              128-213 ps    +11.4 ps      +8.0 ps      1,229
====================================  ============  ============  ===========  =============

After global route, without derates, the balanced tree spans 191 to 213 ps
at SS (22 ps of skew) and 115 to 130 ps at FF (15 ps), and the cascade branch
126 to 131 ps at SS. Global routing left no overflow, at 63% utilization of
the core.

3 Not checked
=============

Most hold buffers sit on scan shift paths, which the flow times at the
functional period. Scan chain order was not changed to reduce them. The
detailed route of this variant was stopped (run 05), so its figures rest on
global route parasitics.
