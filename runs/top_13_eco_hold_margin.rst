=====================================================
Top run 13: hold margin restored by the ECO stage
=====================================================

This run took the routed top of run top_12_clean_rebuild (variant ``base``
of the release rebuild, copied as ``c12``) through the post-route ECO stage
with a hold margin of 10 ps at FF, as variant ``c12_h10`` (``make top-eco
TOP_TILE=routed TOP_VARIANT=c12 ECO_VARIANT=c12_h10 ECO_HOLD_MARGIN=10``,
commit 9daf996). The tile views are those of tile run tile_10_cut_keepout.
After this run the margin became the default of ``make signoff``. The run
is not part of release 1.0, whose rebuild ran the stage without a margin.

.. image:: top_13_eco_hold_margin.png

The picture shows the final database, which differs from run 12's by 25
cells and 51 nets.

1 Cause
=======

The flow repairs hold to a 10 ps margin after the clock tree
(``HOLD_SLACK_MARGIN``), and detailed routing takes part of it. The ECO
stage counted only negative slack as a miss, so run 12 signed off with
+2.6 ps of hold at FF into ``u_curve_ram.u_sram/wd_in[45]`` and +6.8 ps at
the ``refresh_trigger`` port.

2 Fix
=====

* ``ECO_HOLD_MARGIN`` (ps). Above 0, a worst hold slack at FF below it
  counts as a miss, and hold repair works to at least that margin. It was
  added with a default of 0, and with 0 the stage reads run 12's top as
  before::

      [INFO FLW-0962] eco: 6_0_eco_0 has no miss, nothing written

* The route that follows a released route used to delete the released
  database before reading it, so the stage failed at the first route that
  released a held net (ORD-0007). The released database is now renamed for
  the next route. This path had never been exercised before this run.

3 Result
========

One round repaired 17 endpoints with 17 hold buffers, and ``repair_design``
added 8 buffers for slew. The stage routed 51 nets again in three routes.
The first released one held net after a short, and the rule check after the
second found 4 markers, which the third route cleared behind keep-outs::

    [INFO FLW-0971] eco: 4 rule markers in 10 windows around the 51 nets routed, 3 nets to route again, 4 keep-outs
    [INFO FLW-0971] eco: 0 rule markers in 2 windows around the 3 nets routed, 0 nets to route again, 4 keep-outs
    [INFO FLW-0971] eco: 0 rule markers in 10 windows around the 51 nets routed, 0 nets to route again, 0 keep-outs

The stage took 20 minutes. The table compares the two runs.

=====================================  ===============  ===============
Figure                                 Run 12           Run 13
=====================================  ===============  ===============
Setup WNS at SS, sign-off              +56.0 ps         +56.0 ps
Hold WNS at SS / FF, sign-off          +28.5 / +2.6     +29.9 / +10.1 ps
Curve SRAM ``wd_in[45]`` hold at FF    +2.6 ps          +58.8 ps
``refresh_trigger`` hold at FF         +6.8 ps          +42.7 ps
Worst slew at SS                       286.7 ps         255.1 ps
Own cells placed                       11,730           11,755
Power at TT                            153.4 mW         153.4 mW
Static drop VDD / VSS, sign-off        0.587 / 0.632%   0.587 / 0.632%
SLVT share of own cells                2.5%             2.5%
Root to flop, SS / FF (flat)           499.4 / 336.7    499.3 / 336.6 ps
Skew across the hierarchy, SS / FF     53.4 / 39.3      53.5 / 39.3 ps
Largest tile port, model to flat       9.0 ps           9.0 ps
=====================================  ===============  ===============

The whole sign-off run ended as run 12's did, with only the parasitics
``tool:`` row open (891 of 13,210 loaded nets, the same abutment nets)::

    SIGNOFF OPEN hpg_top (not signed off): 29 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults

DRC, LVS, routing, IR, power, equivalence and the record check all passed.
Of the own checks, ``checks-clock``, ``checks-flat``, ``checks-cascade``,
``checks-chains-top``, ``checks-vt-top`` and ``checks-scan-top`` were run on
this database and passed. The cascade hops and scan inputs read the same as
in run 12 (worst hop 55.3 ps, scan inputs from 62.7 ps at FF).

4 Not run
=========

``make signoff`` was not run from a clean checkout with the new default.
This run started from run 12's routed top, which that target rebuilds bit
for bit only if the top's flow repeats exactly at its pinned thread count,
as the tile's did. ``checks-ir``, ``checks-reset-*``, the tile checks and
``checks-faults`` were not run on this database, and there is no hand-off of
it.
