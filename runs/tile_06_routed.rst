=============================================
Tile run 06: first routed tile and sign-off
=============================================

This run took the tile from placement to GDS and hand-off views in the CI
variant (``make tile-views``, 12 min on 6 threads) and ran the full sign-off
on it (``make tile-signoff``, 3.5 min). It decided the hold margin of the
flow and the entries that the sign-off configuration was missing.

.. image:: tile_06_routed.png

1 Cause
=======

Setup held at every corner, the router left no marker, and DRC, LVS, the
grid, placement, clocks and constraints passed. Hold at FF failed by a few
picoseconds on paths from the cascade input registers, which launch about
50 ps early on their branch, into the configuration registers::

    FAIL  slack        28 of 30 items passed, 35 s
            fail hold/func/FF: -0.003131 ns (at least 0),
            u_cascade.south_data[39]$_DFF_P_/QN to u_curve.g_bank[0].g_segment[21].stored[7]$_DFF_P_/D;
            5 of 4328 endpoints miss, by 0.009349 ns in all

The flow had repaired these paths to its 8 ps margin with global route
parasitics, and its own final report read -5.1 ps on the same path after
detailed routing, so about 13 ps were lost between the two.

The function checks did not build their testbench. The memories of the top
had no ``[[macro]]`` entry in the tile's configuration, and the top
instantiates the tile with a ``SEGMENTS`` override, which the gate-level
netlist of the tile does not have::

    %Error-MODMISSING: rtl/hpg_coord_ram.sv:15:3: Cannot find file containing module: 'fakeram7_2048x39'
    %Error-PINNOTFOUND: rtl/hpg_top.sv:348:17: Parameter not found: 'SEGMENTS'
    fail bench/parameters: 1 overrides of the design's parameters: rtl/hpg_top.sv:348 hpg_tile #

2 Fix
=====

The hold margin of the flow was raised from 8 to 18 ps, which covers the
drift (run 07). The two memories were added to ``signoff/hpg_tile.toml``.
The parameter override lay in the top's RTL, which has since dropped it.

3 Result
========

The sign-off figures of this run are listed below.

==============================  ===============  ===============
Item                            SS               FF
==============================  ===============  ===============
Setup WNS (func)                +6.9 ps          +108.2 ps
Hold WNS (func)                 +15.6 ps         -3.1 ps
Mean clock arrival              186 ps           111 ps
==============================  ===============  ===============

The tile holds 11,829 placed cells (10,352 after synthesis) on a core of
75.65 x 37.26 um at 63.7% utilization, with 7.9% SLVT cells. Routing used
48,437 um of wire on M2 to M5 and left no router marker, and DRC found no
marker beyond those of a stock block. Sign-off gives a clock skew of 94 ps
over all registers, of which the balanced tree takes 25 ps at SS and the
cascade branch, 85 ps early, the rest (``make tile-clock``).

4 Not checked
=============

The testbench, gate-level simulation, coverage, mutants, power and static
IR drop did not run, because their testbench did not build. The ``record``
check failed because no run had yet been recorded.
