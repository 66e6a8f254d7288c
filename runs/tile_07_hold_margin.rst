=============================================
Tile run 07: hold margin and signed figures
=============================================

This run repeated the flow of run 06 from the clock tree on, with the hold
margin of the flow raised from 8 to 18 ps, and ran the full sign-off again.
Its views were the hand-off until run 08.

.. image:: tile_07_hold_margin.png

1 Cause
=======

In run 06 the cascade input registers, which launch about 50 ps early at FF,
lost about 13 ps of hold slack into the configuration registers between
global and detailed routing, and five endpoints missed by up to 3.1 ps.

2 Fix
=====

``HOLD_SLACK_MARGIN`` is now 18 ps. Repair after the tree inserted 1,971
hold buffers instead of 1,211, most of them on scan shift paths, and
utilization rose from 63.7% to 66.4%. Detailed routing still ended with no
marker, in 4 min 35 s. The sign-off then passed every timing, layout and deck
check::

    PASS  slack        30 of 30 items passed, 45 s
    PASS  clocks       10 of 10 items passed, 113 s
    PASS  drc          3 of 3 items passed, 523 s
    PASS  gatesim      14 of 14 items passed, 592 s

The sign-off figures before and after are listed below.

==============================  ==============  ==============
Item                            Run 06          Run 07
==============================  ==============  ==============
Setup WNS at SS                 +6.9 ps         +2.5 ps
Setup WNS at FF                 +108.2 ps       +109.3 ps
Hold WNS at SS                  +15.6 ps        +44.7 ps
Hold WNS at FF                  -3.1 ps         +11.9 ps
Placed cells                    11,829          12,595
Cell area                       1,781 um2       1,859 um2
Utilization                     63.7%           66.4%
Router markers, DRC markers     0, 0            0, 0
==============================  ==============  ==============

The project's own checks on this database give the figures below
(``make tile-clock tile-vt``), with derates set to 1.

==============================  ==============  ==============
Item                            SS              FF
==============================  ==============  ==============
Balanced tree                   179-206 ps      107-122 ps
Tree skew                       26.2 ps         15.6 ps
Cascade branch                  110-115 ps      66-71 ps
Spread over all flops           95.6 ps         56.3 ps
==============================  ==============  ==============

SLVT cells are 7.4% of 12,595.

3 Not checked
=============

The first sign-off of this run failed ``design`` on the top's ``SEGMENTS``
override of the tile, which the top's RTL has since dropped. The second
passed it and every function check (bench, coverage, mutants and gate-level
simulation) and ended open on three checks, each listed in
``signoff/pending``. ``record`` needs a run made with ``--record``.

``power`` gave 4.745 mW at TT over the part of the workload that runs at
speed, but failed its period check, and ``ir`` did not run without it::

    fail period/clk: the workload test=workload +period_ns=0.889 runs clk at 10 ns,
    and the mode func signs it off at 0.889 ns; pass the bench that period in power.workload
    note: activity is counted from 7.69717e+06 to 7.70082e+06 ns of the run's 7.70089e+06

The workload loads its coordinates with the compute clock at the
configuration rate, and the activity window lies after that load, where the
clock toggles at 2.25e9 transitions/s (0.889 ns). The check read 10 ns with
the window alone and again with ``+period_ns=0.889`` added, 15 min each, so
the item is listed as a fault of the command. The project's drop check
(``make tile-ir``) stands in. It is vectorless, so every clock gate counts as
open half the time, and at the lowest activity that covers the workload's
power it fails::

    power 7.653 mW at activity 0.01
    FAIL  VDD drops 7.17 mV, 1.024% of 0.70 V, over 0.5%
    FAIL  VSS drops 7.69 mV, 1.099% of 0.70 V, over 0.5%

The drop stays near 1.3 mV between x = 20 and 60 um and reaches 7 mV in two
regions at x = 0 to 20 um and 60 to 80 um, between y = 15 and 30 um. With
the workload's activity the drop may be lower, but it is not judged. No ECO
was needed for timing or routing.

Setup at SS has only 2.5 ps left, on the cascade inputs, where the 18 ps
hold margin put a delay cell and a buffer in front of the input registers
(105 ps and 29 ps at SS)::

    0.5780    0.7776 v input external delay
    0.1049    0.9139 v hold1091/Y (HB4xp67_ASAP7_75t_R)
    0.0025   slack (MET)
