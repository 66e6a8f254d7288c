==========================================
Tile run 02: rails on the die edge
==========================================

The first placement of the tile used a core equal to the die, so that
stacked tiles would meet rail to rail. It decided the margins of the outline.

1 Cause
=======

The grid generator cannot place a via that reaches past the die, so it
dropped every via of the outermost ``VSS`` rails, which left the first and
last rows of cells with no path to the straps::

    [WARNING PDN-0195] Removing 2067 via(s) between M1 and M2 at (37.2060 um, 0.0010 um) for VSS
    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (0.3000 um, 0.0010 um) for VSS

It also turned the rail ends on the west and east edges into supply pins on
M1 and M2 (136 of each on both nets), beside the intended M6 pins.

2 Fix
=====

The floorplan script now stops the core two rows short of the north and
south die edges and ten sites short of the west and east edges, and sizes the
die to 2:1 around it. The even row count keeps ``VSS`` as the outer rail of
the core at both ends.

================================  =============  ==============
Item                              Before         After
================================  =============  ==============
PDN-0195 warnings                 on both rails  none
Supply pin layers                 M1, M2, M6     M6
Die                               74.41 x 37.26  75.60 x 37.80
Placed worst slack (flow SDC)     -10.3 ps       -14.7 ps
================================  =============  ==============

The slack moved with the port registers of run 03 and with an RTL update
between the two runs, not with the margins.
