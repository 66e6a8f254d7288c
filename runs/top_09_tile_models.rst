===================================================
Top run 09: tile timing views against flat timing
===================================================

This record compares the top of run 09 timed with the tile's Liberty views
against flat timing of the same layouts, once with the views of tile run 09
as written for that run and once with views written by the current
``flow/tile/views.tcl`` from the same tile database. No layout was rebuilt.
Both comparisons use the top's SDC of run 09 (commit ef93d12), read by the
current ``scripts/hier_timing.tcl`` in 12 sessions: SS, TT and FF, modes
``func`` and ``shift``, model and flat view.

1 Cause
=======

``make checks-flat`` on run 09 found 4,003 tile port slacks at SS and 1,890
at FF more than 10 ps away from flat timing, up to 64.6 ps (setup at
``rst_n`` of tile 4). Each group of ports was traced by reporting the same
path in both views. Six causes were found.

The views held scalar setup and hold values, measured with an ideal edge at
every input. The top drives tile 0's cascade inputs from its south band with
up to 268 ps of slew at SS, its scan inputs with up to 169 ps and ``rst_n``
of every tile from one register with 32 to 150 ps. Behind each of these pins
the tile has a chain of hold buffers whose delay follows the input slew.
``rst_n`` of tile 4 in both views::

    model  g_tile[4].u_tile/rst_n (hpg_tile)  slew 137.3   library setup time -175.2   slack 313.6
    flat   g_tile[4].u_tile/hold1520/Y (HB4xp67_ASAP7_75t_R)  147.2 ps   ...        slack 248.9

The setup and hold values lumped the tile's data path and clock insertion
into one check arc, which the top does not derate. Flat timing derates both,
so the model was optimistic by 5% of their sum, about 10 ps at SS on the
``elem_*`` pins.

The views held one clock-to-output table per pin, taken from the longest
path, which the top also reads for hold. The library gives every input pin a
capacitance range and the timer takes its low end for the shortest path, so
the shortest path to ``drive_code[0]`` of tile 0 is 17 ps faster at SS than
the longest (182.9 against 200.1 ps from the tile's clock pin).

The flat view read the slack of a tile's input from the timer's pin slack.
Where the cascade path joins paths launched inside the tile, the timer keeps
one required time for paths whose common clock differs. At ``casc_in_valid``
of tile 6 the pin read 552.6 ps while its worst path reported 520.4 ps.

The 891 nets between abutted tiles have no wire at the top, and the timer
then drops the tile's own parasitics on them too (``Found 891 partially
unannotated drivers``). The flat view saw 0.4 fF at ``output163/Y`` of tile 1
where the tiles' own wires add about 1 fF, so every cascade and scan hop was
faster than the layout by 2 to 5 ps.

The views are written without case analysis, so in ``shift`` mode the model
keeps the setup and hold checks of ``elem_x``, ``elem_y`` and ``elem_r``,
which scan enable turns off inside the tile. These 936 checks are timed in
the model view only and can only make it pessimistic.

2 Fix
=====

``flow/tile/views.tcl`` now measures the timing tables in each corner's
session. Setup and hold are tables of clock slew (4 to 64 ps) by data slew
(2 to 320 ps), measured with the 5% OCV of the top's SDC on the tile's own
paths. Clock-to-output and output transition are tables of clock slew by
output load (0.05 to 32 fF), measured without derates and holding the mean
of the shortest and longest path. ``flow/tile/model_tables.py`` puts them in
place of the tables of ``write_timing_model``. The views are still written
from an SDC without a driving cell, one corner a session, and now from any
tile database given by variable (``make tile-views-write``, ``make
top-tile-abstract``).

``scripts/hier_timing.tcl`` reads the port slacks with clock reconvergence
pessimism removal off in both views, and restores the wire capacitance of
the abutted nets in the flat view from the tile SPEF. Model sessions now run
in both modes, so each flat session takes its reference registers from the
model session of its own mode, and TT is compared beside SS and FF.

3 Result
========

The table gives the number of port slacks more than 10 ps from flat timing
and the largest difference, with the views of run 09 and with the new views.
Both columns come from the current comparison (``make checks-flat`` with
``CHECK_SDC_DIR`` at the SDC of run 09).

==============  =========================  =========================
Corner, mode    Views of run 09            New views
==============  =========================  =========================
SS ``func``     4,023 over, 64.6 ps        0 over, 9.3 ps
SS ``shift``    3,791 over, 64.6 ps        0 over, 9.3 ps
TT ``func``     3,809 over, 59.5 ps        0 over, 6.7 ps
TT ``shift``    3,771 over, 59.5 ps        0 over, 6.7 ps
FF ``func``     2,408 over, 50.5 ps        0 over, 5.8 ps
FF ``shift``    2,408 over, 50.5 ps        0 over, 5.8 ps
==============  =========================  =========================

The range of the difference at SS in ``func`` mode is given below for each
group of ports, model slack less flat slack, so that a positive figure is an
optimistic model.

================  =========================  =========================
Ports, check      Views of run 09 (ps)       New views (ps)
================  =========================  =========================
``rst_n`` setup   25.4 to 64.6               0.9 to 1.3
``rst_n`` hold    -27.2 to 9.7               1.1 to 9.2
``casc_in`` setup 16.8 to 55.9               1.4 to 6.8
``casc_in`` hold  -21.8 to 22.9              -0.5 to 7.1
``scan_in`` setup 14.2 to 54.0               1.3 to 7.4
``scan_in`` hold  -42.3 to 21.1              0.9 to 8.4
``elem_*`` setup  8.3 to 22.4                1.2 to 1.4
``elem_*`` hold   1.0 to 9.8                 -1.1 to 3.3
``drive`` setup   2.1 to 2.2                 7.6 to 7.8
``drive`` hold    14.1 to 14.4               9.1 to 9.3
``casc_out`` hold 10.3 to 22.9               6.3 to 7.4
================  =========================  =========================

The drive outputs now carry most of the remaining error, as the mean of the
shortest and longest path gives up to half their 17 ps spread to setup and
to hold alike. Flat timing itself is unchanged: setup -34.6 ps at SS and
hold -16.5 ps at SS, -17.8 ps at TT and -19.9 ps at FF, the misses that
sign-off reports, so ``make checks-flat`` still fails on them.

``rst_n`` is driven by one register through an inverter and a ``BUFx6f``
into all twelve tiles. Its setup now agrees within 1.3 ps, and its hold
differs by 1.1 ps at tile 0 and up to 9.2 ps at tile 11, at the far end of
the net, where the model lumps each tile's input into one pin capacitance.
The RTL now has one ``rst_n`` register a tile. On the next top built from
it, ``rst_n`` of every tile must agree within the figures of the ``elem_*``
pins, which each tile also takes from its own driver (within 1.5 ps for
setup and 3.5 ps for hold at SS), with pin slews like theirs (under 45 ps
at SS).

4 Not checked
=============

The abutted nets get their wire capacitance back in the flat view but not
the resistance of the tiles' own short wires. The comparison was run on one
top run only, and the top was not rebuilt with the new views. The shift-mode
checks of ``elem_*`` are left to the model view, as stated above.
