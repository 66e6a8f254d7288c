===============================================
Tile run 09: clock tree over every flop
===============================================

This run built the tile to GDS and views (``make tile-place tile-views`` with
the settings that commit 66e79cd makes the default, then variant ``t09``) and
went through a whole sign-off run with ``--record``. Its views are those of
top run 09.

.. image:: tile_09_trunk_tree.png

1 Cause
=======

The stock tree of run 08 reached the flops about 200 ps after the clock pin
at SS. The cascade output budget, which counts from the pin, then needed an
early branch for the 146 cascade registers, and every flop of the tile spread
over 100 ps at SS. The skew across the hierarchy is limited to 100 ps, so
the tile alone used all of it, and the top's clock check read::

    tile insertion 89.1 to 193.1 ps
    FAIL skew across the hierarchy               258.8 ps  (limit 100)

2 Fix
=====

``flow/tile/clock_tree.tcl`` builds the whole tree before the stock builder
runs: an SLVT root, 13 SLVT trunks, then the clock gates (cloned above 28
flops) or SLVT leaf buffers, so that every flop is three cells below the pin.
Each cascade register row has a lightly loaded trunk of its own, 20 to 27 ps
ahead of the mean at SS. The cascade inputs need their delay inside a window
of about 30 ps, which the stock hold repair could not fill with RVT hold
cells, so ``post_cts.tcl`` first adds SLVT delay cells while the setup
margin holds. Two further M5 strap pairs put a pair every 1.8 um.

3 Result
========

The table compares the two runs.

=====================================  ===============  ===============
Figure                                 Run 08           Run 09
=====================================  ===============  ===============
Every flop at SS (derates 1)           110-210 ps       104-146 ps
Every flop at FF (derates 1)           66-125 ps        66-95 ps
Tree paths in the SS view              89-193 ps        85-132 ps
Setup WNS at SS (sign-off)             +19.3 ps         +15.9 ps
Hold WNS at FF (sign-off)              +6.0 ps          +14.1 ps
Placed cells                           12,528           12,456
SLVT share                             7.6%             9.2%
Workload power at TT                   4.722 mW         4.556 mW
Static drop (sign-off)                 0.26%            0.20%
Vectorless drop estimate (own)         1.13%            0.41%
DRC markers                            0                1
=====================================  ===============  ===============

The whole sign-off run ended::

    OPEN  drc          2 of 3 items passed
    SIGNOFF OPEN hpg_tile (not signed off): 25 passed; open: drc

The marker is a V1.S.2 spacing (two V1 cuts 23 nm apart at their corners) at
(46.39, 29.33) um on the clock trunk net ``clock_trunk_7_clk``, beside a
clock gate. The router's own check does not know the rule and ended with no
marker. The net has not been routed again, and the marker stands in
``signoff/pending``.

4 Not checked
=============

The cascade input window is narrow, and routing drift could close it. The
tree paths of the SS view span 47.5 ps, close to the 50 ps planned.
