==========================================
Starogard-HPG release 1.1
==========================================

1 Release
=========

Release 1.1 of Starogard-HPG is commit 3b7ea3e. It holds the RTL of both
levels, frozen at commit 06947c3 with the two changes of commit dd75894
(ten scan ports, one ``rst_n`` register a tile), the constraints, the flow,
the sign-off configurations with their locked limits, and the tile's LEF and
Liberty views under ``views/hpg_tile``. Every other view is rebuilt by
``make signoff`` and is not committed.

Against release 1.0 (commit 6a74801) the post-route ECO stage checks the
rules after each route and restores a hold margin of 10 ps at FF by
default, and the top's hand-off adds an abstract LEF, Liberty views at SS,
TT and FF and timing reports at TT. The RTL, the constraints of sign-off and
every flow stage before the ECO stage are those of release 1.0.

The design is **not signed off**. The tile ends its sign-off run with SIGNOFF
PASS. The top ends its run with SIGNOFF OPEN, because the parasitics check
stands open as a ``tool:`` row, and the release bars fail it for that reason
alone (section 4).

2 Contents
==========

The release consists of the files listed below. The built views come from
the rebuild of section 3.

==============================  ==============================================  ==========
Item                            Location                                        Kind
==============================  ==============================================  ==========
RTL                             ``rtl/``                                        committed
Constraints, each level         ``constraints/hpg_tile_*.sdc``,                 committed
and mode                        ``constraints/hpg_top_*.sdc``
Flow settings and hooks         ``flow/``, ``mk/``, ``Makefile``                committed
Sign-off configurations         ``signoff/``, ``designs/``                      committed
Tile LEF, Liberty at SS,        ``views/hpg_tile``                              committed
TT and FF
Tile hand-off                   ``build/handoff/tile``                          built
Top hand-off, with LEF and      ``build/handoff/top``                           built
Liberty at SS, TT and FF
Sign-off reports                ``build/signoff/hpg_tile``,                     built
                                ``build/signoff/hpg_top``
==============================  ==============================================  ==========

The committed tile views carry a first line that names their generator.
The tile's sign-off configuration holds them to the views just rebuilt with
a ``[[rebuilt]]`` entry, which passed in the rebuild of section 3. The top's
views are described in the Starogard-HPG integration notes, section 9.4,
with what was and was not checked about them.

3 Rebuild
=========

``make signoff`` ran on a fresh clone of commit f7bd877 with an empty
``build/`` folder, at the thread counts that the Makefile pins (4 for the
tile, 8 for the top). The run record is top_14_clean_eco_margin. The target
took 4 hours 12 minutes on a shared machine, and exits with an error because
the top's verdict is not PASS. Commits 9ebd2c0 and 3b7ea3e, which follow
f7bd877, change only the top's hand-off (its make target, its scripts and
the constraints of its timing views) and the integration notes. The top's
hand-off was therefore written again on the same build at commit 3b7ea3e,
with ``make handoff-top HANDOFF_BUILD=``.

Every database of the rebuild equals that of an earlier build. The tile is
tile run tile_10_cut_keepout bit for bit, the routed top is that of run
top_12_clean_rebuild, and every database of the ECO stage is that of run
top_13_eco_hold_margin. The ECO stage added 17 hold buffers and 8 slew
buffers and routed 51 nets again.

4 Sign-off
==========

The verdicts are listed below. Only SIGNOFF PASS counts as signed off.

=========  ==========================  ==============  ================
Level      Run                         make signoff    ``--release``
=========  ==========================  ==============  ================
hpg_tile   tile_10_cut_keepout         PASS, 29        PASS, 29
hpg_top    top_14_clean_eco_margin     OPEN, 29        FAIL, 29
=========  ==========================  ==============  ================

The number after each verdict counts the checks passed. At the top, the
parasitics check is the only one that does not pass. It finds 891 of 13,210
loaded nets without parasitics, every one of them a cascade or scan net
between abutted tiles whose pins touch and which carry no wire. The row in
``signoff/pending`` that holds it open starts with ``tool:``, because the
command has nothing to extract on these nets. The release bars allow no open
row, so the top's release run fails on it, as it did for release 1.0 (run
top_12_clean_rebuild). The release runs were made on the build of section
3 at commit 3b7ea3e.
``make checks-abutment`` gives the evidence for the row, and flat timing
across the hierarchy (``make checks-flat``) is the check that stands in for
it.

Every project check passed on the rebuild: reset, scan shift at both
levels, chain membership, SLVT share, clock across the hierarchy, flat
timing and the tile model comparison, cascade and scan input hold, drop
with the tile added, and the tile's own clock and drop. Each of them
failed on its bad input when ``make checks-faults`` was run on the same
build (8 of 8).

5 Figures
=========

The main figures of the release are listed below. Timing is from the
sign-off runs with 5% OCV, in the functional mode, which binds.

=======================================  ====================  ====================
Figure                                   hpg_tile              hpg_top
=======================================  ====================  ====================
Setup slack at SS                        +16.0 ps              +56.0 ps
Hold slack at FF                         +19.6 ps              +10.1 ps
Worst slew at SS                         n/a                   255.1 ps of 320 ps
Die                                      77.76 x 38.88 um      210.816 x 542.16 um
Placed cells                             12,453                11,755 own cells
Power at TT, workload                    4.556 mW              153.4 mW, tiles and
                                                               SRAMs included
Static drop, VDD / VSS                   0.199 / 0.177%        0.587 / 0.632%
Drop with the tile added, VDD / VSS      n/a                   0.786 / 0.809%
Root to flop, skew (SS, flat)            103 to 143 ps, 40 ps  499.3 ps, 53.5 ps
Tile ports, model against flat           n/a                   largest 9.0 ps
=======================================  ====================  ====================

6 Open items
============

The items below stand open in release 1.1.

* The parasitics check of the top stands open as a ``tool:`` row
  (section 4), so the top cannot reach SIGNOFF PASS while the tiles abut.
* The SRAMs have one typical timing view, so every SRAM path, the drop and
  the power are estimates. The narrowest hold margin of the top at FF,
  +10.1 ps, is the margin that the ECO stage restores.
* The SPEF of each corner is one extraction, because the kit's rules hold a
  single process corner.
* The top's Liberty views model the functional mode only, carry no derate,
  and give one clock-to-output table for the earliest and the latest
  arrival. They were not compared with flat timing at chip level. The
  integration notes, section 9.4, list their limits.
* The tile's locked limits carry no budget for the cascade ports. The
  requirements fix it at 578 ps in and out, and the tile's sign-off
  configuration carries it.
* The requirements estimate about 303,000 placed cells. The design as built
  has about 161,000 (12 x 12,453 in the tiles and 11,755 in the top), with
  no logic added to reach a size.
