==========================================
Tile run 01: first full-size synthesis
==========================================

The first synthesis of the tile RTL at full size, with ``SEGMENTS`` = 32 and
then 16, decided the segment count and the outline.

1 Cause
=======

The first attempt stopped in Yosys before mapping, because the quarter-wave
cosine table (``hpg_tile_cosine_table``) is inferred as a ROM larger than the
flow's memory limit::

    256 |    27 |      0 | hpg_tile
    - Largest single memory instance: 6912 bits (module hpg_tile)
    - SYNTH_MEMORY_MAX_BITS: 4096
    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The ROM is meant to become gates, so ``SYNTH_MEMORY_MAX_BITS`` was raised to
8,192 in ``flow/tile/config.mk``. Synthesis then completed in 45 s.

2 Result
========

Synthesis ran at the slow corner with no adder map, ``-noabc`` and the Vt
order LVT, RVT, SLVT, with ``DFFHQx4`` and SLVT sequential cells barred. The
cell counts are listed below.

=============  ======  =====  ===========  =======  =====  =========
``SEGMENTS``   Cells   Flops  Clock gates  Buffers  SLVT   Area
=============  ======  =====  ===========  =======  =====  =========
32             10,352  2,123  74           734      13.1%  1,423 um2
16             7,801   1,324  42           583      15.1%  1,041 um2
=============  ======  =====  ===========  =======  =====  =========

Every flop is an LVT ``DFFHQNx1``, and the 74 clock gates are the RVT
``ICGx1`` cells of ``hpg_clock_gate``, all kept. ``SEGMENTS`` stays at 32, the
value nearest the planned 24,000 cells. The tile comes out at 43% of that
estimate, because the element pipeline maps to far fewer gates than planned.

3 Not checked
=============

The counts are Yosys's, before the floorplan's buffer removal and sizing. The
placed count at 32 segments is 10,166 cells (run 03).
