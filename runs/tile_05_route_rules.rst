=============================================
Tile run 05: first detailed route
=============================================

This run took the tree of run 04 (``FLOW_VARIANT=exp1``) through detailed
routing. It was stopped, and it decided the routing rule of the clock nets
and the iteration limit of the router.

.. image:: tile_05_route_rules.png

The picture shows the tile after global routing, the last database that this
run wrote.

1 Cause
=======

By default the tree builder gives the root net of every subtree a
non-default rule of double spacing. The first iteration of the router then
took 7 min on 6 threads (39 min of CPU) and ended with 4,287 markers. From
the fourth iteration on, three markers stayed, each a clock net with the wide
rule beside a supply via stack of the grid::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_curve.g_bank\[1\].g_segment\[1\].segment_clk net:VDD
        bbox = (44.1800, 7.3020) - (44.2840, 7.3440) on Layer M4
    violation type: Metal Spacing
        srcs: net:VDD net:u_curve.g_bank\[1\].g_segment\[6\].segment_clk
        bbox = (50.4390, 9.4590) - (50.4690, 9.4860) on Layer M2

The stubborn-tiles iteration was still running after 11 min, at 7.8 GB, when
the run was stopped 55 min into detailed routing.

2 Fix
=====

The tree is now built with ``-apply_ndr none``. The same tile then routed in
3 min 53 s with no marker left after the fourth iteration (run 06). The
router's iterations are also capped at ten
(``DETAILED_ROUTE_END_ITERATION``), so that a marker that does not clear
ends the step instead of the working day.

====================================  ==============  ==============
Item                                  Before          After
====================================  ==============  ==============
Clock root nets                       double spacing  default rule
First iteration, elapsed              7 min 10 s      1 min 17 s
First iteration, markers              4,287           3,794
Detailed route, elapsed               stopped at 55   3 min 53 s
                                      min
Markers left                          3               0
====================================  ==============  ==============

3 Not checked
=============

No timing, extraction or sign-off was run on this variant.
