==================================================
Tile run 10: V1 keep-outs and kept cascade delays
==================================================

This run rebuilt the tile from synthesis to GDS as variant ``t10``
(``make tile-place tile-gds TILE_VARIANT=t10 TILE_THREADS=4``) and went
through a whole sign-off run into its own folder, without ``--record``. The
views in ``build/tile/views`` were not written from it.

.. image:: tile_10_cut_keepout.png

1 Cause
=======

1.1 DRC marker
--------------

Run tile_09 ended open on one marker::

    OPEN  drc          2 of 3 items passed
        fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both
        with a 5 nm M2 end-cap : 23nm' at (46.39, 29.33) in hpg_tile

The ``ICGx8DC`` of segment 30 (bank 0) sits unflipped at (44.064, 29.160) um.
Its ``CLK`` pin has an M2 bar at 0.144 to 0.162 um above the row and six V1
cuts inside the cell, the last at x = 46.396 to 46.414 um. The trunk net
``clock_trunk_7_clk`` came down on the next M2 track (y = 29.349 um) and the
router dropped a ``VIA12`` at x = 46.377 um onto the pin's M1, 10 nm to the
side of the cell's cut and 18 nm above it, 20.6 nm corner to corner. The
technology LEF gives V1 a plain 18 nm spacing, and the router never checks a
cut against a cut of its own net, so its own check ended clean.

The trunk carries no non-default rule (the tree is built by
``clock_tree.tcl`` and the builder runs with ``-apply_ndr none``). It is
routed at the 18 nm default width, and ``VIA12`` is the only V1 via, so
neither width nor via choice set the spacing. The other 60 ``ICGx8DC`` of
the tile are reached on their M2 bar through ``VIA23``. Of the 36,459 router
V1 cuts of run tile_09, one stands at 20.6 nm from a cut inside a cell, 20
stand in line at 18 nm on the next track and 401 diagonally at 25.5 nm. The
cuts inside a cell lie off the router's tracks by an amount that depends on
where the cell is placed, so any rebuild can bring such a cut back.

1.2 Cascade inputs
------------------

The cascade inputs set both the tile's worst setup (15.9 ps at SS,
``casc_in_data[31]``) and its worst hold (14.1 ps at FF, ``casc_in_data[45]``)
in run tile_09, 30.0 ps together. Read with the functional constraints after
the tree, ``casc_in_data[45]`` had 29.8 ps of hold and 12.7 ps of setup.
The repair after global routing read its setup at SS under the 10 ps margin,
removed one of its SLVT delay cells and put an RVT buffer in front of the
input buffer::

    [INFO RSZ-0059] Removed 9 buffers.
    [INFO RSZ-0046] Found 36 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 14 hold buffers.

The nine buffers removed were all cascade delay cells. The data path of
``casc_in_data[45]`` at SS then ran 28 ps faster than after the tree, and
hold at FF ended at 14.1 ps with 41.9 ps of setup left. Between global
routing and extraction the inputs lost up to 8.5 ps more of hold.

2 Fix
=====

For the detailed route, ``flow/tile/pre_route.tcl`` covers every V1 inside a
cell with an obstruction 9 nm taller at either end, and ``post_route.tcl``
removes them before the database is written. A router cut on the next track
must then stand 15.6 nm to the side, 24 nm corner to corner. A check of the
router (``drt::check_drc``) on the tile_09 database with the keep-outs added
reported the marker's cut and one cut in line on an ``SE`` pin, and nothing
else in a 5 um square around the gate::

    violation type: Cut Spacing
        srcs: obstruction:  net:clock_trunk_7_clk
        bbox = (46.3860, 29.3310) - (46.3960, 29.3400) on Layer V1

``post_cts.tcl`` marks the cascade inputs' delay chains ``dont_touch`` at the
end of the tree stage, and ``post_grt.tcl`` removes the mark after the repair
that follows global routing. The tile was built three times from the tree on.
The first build, with the mark alone, gave the figures below (``make
tile-cascade``). Hold kept up, but setup fell where the delay cells overshot
the hold margin by up to a cell size::

    corner WC  setup slack     8.5 ps  casc_in_data[44] to u_cascade.south_data[44]$_DFF_P_/D
    corner BC  hold slack     19.3 ps  casc_in_valid to u_cascade.south_valid$_SDFF_PN0_/D

With the chains kept, hold at FF moved by -2.7 to +4.6 ps from the tree to
extraction, and setup at SS by -10.7 to +6.9 ps. Before the mark is set, each
input whose setup is below its hold therefore steps its delay cells down a
size while hold stays at or above 20 ps (``TILE_CASCADE_HOLD_MARGIN``). The
second build added this step but kept the mark to the end, and sign-off's
grid check failed on it, because the final ``global_connect`` skips marked
cells::

    FAIL  grid         6 of 7 items passed
        fail pins: 438 supply pins are on no net of their kind (global_connect ties cells
        that were added late): hold_delay1315/VDD, hold_delay1315/VSS, ...

That sign-off run was stopped, ``post_grt.tcl`` was added, and the third build
started again from global routing. Its flow reported::

    [INFO FLW-0956] post_cts: 16 cascade delay cells stepped down for setup
    [INFO FLW-0955] post_cts: 219 cascade delay cells kept from later repair
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO FLW-0957] post_grt: 219 cascade delay cells released
    [INFO FLW-0961] pre_route: 33599 V1 keep-outs in 2263 cells
    [INFO FLW-0963] post_route: 33599 V1 keep-outs removed

``make tile-gds`` now ends with ``make tile-cascade``, and ``make
tile-own-faults`` shows the cascade check failing with the inputs at
900 ps::

    FAIL  setup slack -169.4 ps at u_cascade.south_data[27]$_DFF_P_/D

3 Result
========

Detailed routing ended with no marker after 12 min 41 s on 4 threads. No
router V1 cut of the final database stands closer than 25.5 nm to a cut
inside a cell, and no ``ICGx8DC`` is reached through ``VIA12``. The cascade
inputs read::

    corner WC  setup slack    16.0 ps  casc_in_data[27] to u_cascade.south_data[27]$_DFF_P_/D
    corner BC  hold slack     19.6 ps  casc_in_data[54] to u_cascade.south_data[54]$_DFF_P_/D

The first whole sign-off run of the final database failed only on the
pending row of the marker, which was then removed::

    FAIL  drc          3 of 4 items passed, 1477 s
        fail pending/*: nothing fails under the pending row hpg_tile:drc: remove the row
    SIGNOFF FAIL hpg_tile (not signed off): 27 passed; failed: drc; not applicable: ...

The second ended::

    PASS  slack        30 of 30 items passed, 83 s
    PASS  drc          3 of 3 items passed, 1444 s
        note: 24858 markers lie in 12 rules that stock blocks break too, and are not judged
    SIGNOFF PASS hpg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The table compares the two runs. Sign-off slacks are the worst of both
modes. The other figures come from ``make tile-cascade``, ``tile-clock``
(derates 1), ``tile-vt`` and ``tile-ir``. The window of a cascade input is
its setup slack at SS plus its hold slack at FF. The worst setup and the
worst hold of all inputs add up to 35.6 ps, against 30.0 ps in run tile_09.

=========================================  ===============  ===============
Figure                                     Run 09           Run 10
=========================================  ===============  ===============
Setup WNS at SS (sign-off)                 +15.9 ps         +16.0 ps
Hold WNS at FF (sign-off)                  +14.1 ps         +19.6 ps
Cascade input setup at SS                  +15.9 ps         +16.0 ps
Cascade input hold at FF                   +14.1 ps         +19.6 ps
Narrowest cascade input window             43.4 ps          44.4 ps
Every flop at SS (derates 1)               104-146 ps       103-143 ps
Every flop at FF (derates 1)               66-95 ps         66-93 ps
Placed cells                               12,456           12,453
Cell area                                  1,851 um2        1,851 um2
SLVT share                                 9.2%             9.3%
Workload power at TT                       4.556 mW         4.556 mW
Static drop (sign-off)                     0.20%            0.20%
Vectorless drop estimate (own)             0.41%            0.41%
Router markers                             0                0
DRC markers                                1                0
=========================================  ===============  ===============

4 Not checked
=============

The keep-outs also bar cuts in line on the next track, which the deck allows
at 18 nm. They guard V1.S.2 for cuts inside cells only, while router cuts
among themselves keep to the track grid. The 27 nm and 30 nm corner rules for
cuts without an M2 end cap (V1.S.4, V1.S.3) are not guarded, and none was
reported. The cascade check reads the functional mode only. Shift mode has
the same input budgets at a 10 ns period, and sign-off reads the same hold
there. The hand-off views and the tree paths of the SS view were not written
from this run.
