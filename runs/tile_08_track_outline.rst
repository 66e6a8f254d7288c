=============================================
Tile run 08: outline on the top's M4 tracks
=============================================

This run rebuilt the tile from synthesis to hand-off views after the
floorplan script started to keep the die height a multiple of 2.16 um, so
that the M4 pins of every stacked tile lie on the top's tracks. It is the
tile's current hand-off, in ``build/tile/views``, and the database of the
current sign-off (``make tile-ci tile-views tile-signoff``).

.. image:: tile_08_track_outline.png

1 Cause
=======

The views of run 07 came from an outline of 138 rows (76.73 x 38.34 um),
which the new rule no longer allows::

    tile_floorplan: 10352 cells, 2123 flops, 1595.2 um2 with scan and taps 24.5 um2,
    outline 77.760 x 38.880 um (140 rows), utilization 0.559

2 Fix
=====

The tile was placed again on 140 rows and taken through the unchanged flow.
The CI targets passed on the new placement, and the whole run, CI included,
took 11 min 44 s on 6 threads. Detailed routing ended with no marker after
3 min 53 s, and sign-off ended open::

    PASS  slack        30 of 30 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 749 s
    OPEN  power        2 of 3 items passed, 989 s
    SIGNOFF OPEN hpg_tile (not signed off): 24 passed; open: power, ir, record

The sign-off figures before and after are listed below.

==============================  ==============  ==============
Item                            Run 07          Run 08
==============================  ==============  ==============
Die                             76.73 x 38.34   77.76 x 38.88
Setup WNS at SS                 +2.5 ps         +19.3 ps
Setup WNS at FF                 +109.3 ps       +107.9 ps
Hold WNS at SS                  +44.7 ps        +29.7 ps
Hold WNS at FF                  +11.9 ps        +6.0 ps
Placed cells                    12,595          12,528
Utilization                     66.4%           64.4%
Router markers, DRC markers     0, 0            0, 0
Workload power at TT            4.745 mW        4.722 mW
==============================  ==============  ==============

The project's own checks on this database give the figures below, with
derates set to 1.

==============================  ==============  ==============
Item                            SS              FF
==============================  ==============  ==============
Balanced tree                   183-210 ps      109-125 ps
Tree skew                       27.2 ps         15.8 ps
Cascade branch                  110-115 ps      66-71 ps
Spread over all flops           100.2 ps        58.9 ps
==============================  ==============  ==============

SLVT cells are 7.6% of 12,528. Sign-off gives a mean clock arrival of
187 ps at SS and a clock slew of 26 ps.

3 Not checked
=============

``power`` and ``ir`` stay open for the period check that reads the
workload's loading phase (run 07), and ``record`` for a run made with
``--record``. The project's drop check stands in and fails, at 8.32 mW with
every clock gate half open::

    FAIL  VDD drops 7.80 mV, 1.114% of 0.70 V, over 0.5%
    FAIL  VSS drops 7.90 mV, 1.129% of 0.70 V, over 0.5%

Hold at FF has 6.0 ps left, and setup at SS 19.3 ps.
