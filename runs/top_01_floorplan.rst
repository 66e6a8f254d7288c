========================================
Top run 01: floorplan from the tile size
========================================

This run took the first top RTL through synthesis and the floorplan script
(``make top-floorplan``), with the tile abstract written from the placed tile
database. It fixed the die and the macro placement.

.. image:: top_01_floorplan.png

1 Cause
=======

The tile came out of its first synthesis at 75.6 x 37.8 um, not the planned
100 x 50 um. The twelve tiles then stack to 453.6 um, while the SRAM array
of three rows stays 499.8 um tall, so the array can no longer end level with
tile 11 and leave tiles 0 and 1 beside the control region.

The first script placed every macro with ``place_macro``, which snaps a macro
so that its pins fall on tracks. The tile height is not a multiple of the
0.048 um M4 pitch, so every odd tile was moved by 0.024 um and five tiles
were refused::

    [ERROR MPL-0041] Couldn't place g_tile\[2\].u_tile. Found overlap with other macros: g_tile\[1\].u_tile.
    [ERROR MPL-0041] Couldn't place g_tile\[4\].u_tile. Found overlap with other macros: g_tile\[3\].u_tile.

The grid also dropped the vias of the rails on the south die edge::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (102.9000 um, 0.0010 um) for VSS

2 Fix
=====

The script now puts the control region beside tiles 0 and 1, the SRAM array
on top of it, and lets the north band widen over the stack by the difference
(122.6 um). The macros are placed in the database at their exact positions,
the tiles abutting and the SRAM rows rounded up to the M4 pitch, and the two
outermost rows at each die edge are left out.

3 Result
========

The table compares the plan with the derived floorplan.

=======================  ==============  ==============
Figure                   Plan            Run 01
=======================  ==============  ==============
Tile                     100 x 50 um     75.6 x 37.8 um
Die                      250 x 630 um    208.7 x 602.6 um
Aspect ratio             2.5             2.9
Rows beside the SRAMs    none            none
Macros placed            25              25
=======================  ==============  ==============

4 Open
======

The west and east pins of the odd tiles lie 0.024 um off the top's M4 tracks,
because the tile height (140 rows of 0.27 um) is not a multiple of 2.16 um.
Routing was not run, so pin access there is unchecked.
