==========================================
Starogard-HPG release 1.0
==========================================

1 Release
=========

Release 1.0 of Starogard-HPG is commit 6a74801. It holds the RTL of both
levels, frozen at commit 06947c3 with the two changes of commit dd75894
(ten scan ports, one ``rst_n`` register a tile), the constraints, the flow,
the sign-off configurations with their locked limits, and the tile's LEF and
Liberty views under ``views/hpg_tile``. Every other view is rebuilt by
``make signoff`` and is not committed.

The design is **not signed off**. The tile ends its sign-off run with SIGNOFF
PASS, under the release bars too. The top ends its run with SIGNOFF OPEN,
because the parasitics check stands open as a ``tool:`` row, and the release
bars fail it for that reason alone (section 4).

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
Top hand-off                    ``build/handoff/top``                           built
Sign-off reports                ``build/signoff/hpg_tile``,                     built
                                ``build/signoff/hpg_top``
==============================  ==============================================  ==========

The committed tile views carry a first line that names their generator.
The tile's sign-off configuration holds them to the views just rebuilt with
a ``[[rebuilt]]`` entry, and the rebuild of section 3 passed it.

3 Rebuild
=========

Release 1.0 was rebuilt by ``make signoff`` on a fresh clone of commit
6a74801 with an empty ``build/`` folder, at the thread counts that the
Makefile pins (4 for the tile, 8 for the top). The run record is
top_12_clean_rebuild. The whole target took 3 hours 25 minutes on a shared
machine, and exits with an error because the top's verdict is not PASS.

The tile came out bit for bit as tile run tile_10_cut_keepout. Every stage
database has that run's SHA-1, and the GDS differs only in the date fields
of its headers. The top's synthesis and placement equal those of run
top_11_ten_chains, and its clock tree and routing differ slightly. The
post-route ECO stage found nothing to repair and routed nothing.

4 Sign-off
==========

The verdicts are listed below. Only SIGNOFF PASS counts as signed off.

=========  ==========================  ==============  ================
Level      Run                         make signoff    ``--release``
=========  ==========================  ==============  ================
hpg_tile   tile_10_cut_keepout         PASS, 29        PASS, 29
hpg_top    top_12_clean_rebuild        OPEN, 29        FAIL, 29
=========  ==========================  ==============  ================

The number after each verdict counts the checks passed. At the top, the
parasitics check is the only one that does not pass. It finds 891 of 13,185
loaded nets without parasitics, every one of them a cascade or scan net
between abutted tiles whose pins touch and which carry no wire. The row in
``signoff/pending`` that holds it open starts with ``tool:``, because the
command has nothing to extract on these nets. The release bars allow no open
row, so the top's release run fails on it. ``make checks-abutment`` gives
the evidence for the row, and flat timing across the hierarchy (``make
checks-flat``) is the check that stands in for it.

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
Hold slack at FF                         +19.6 ps              +2.6 ps
Die                                      77.76 x 38.88 um      210.816 x 542.16 um
Placed cells                             12,453                11,730 own cells
Power at TT, workload                    4.556 mW              153.4 mW, tiles and
                                                               SRAMs included
Static drop, VDD / VSS                   0.199 / 0.177%        0.587 / 0.632%
Drop with the tile added, VDD / VSS      n/a                   0.786 / 0.809%
Root to flop, skew (SS, flat)            103 to 143 ps, 40 ps  499.4 ps, 53.4 ps
Tile ports, model against flat           n/a                   largest 9.0 ps
=======================================  ====================  ====================

6 Open items
============

The items below stand open in release 1.0.

* The parasitics check of the top stands open as a ``tool:`` row
  (section 4), so the top cannot reach SIGNOFF PASS while the tiles abut.
* Hold at FF into the curve SRAM's write data has +2.6 ps
  (``u_curve_ram.u_sram/wd_in[45]``). The SRAM has one typical timing view,
  so every SRAM path, the drop and the power are estimates. The ECO stage
  counts any hold slack of zero or more as met and does not restore a
  margin on such paths.
* Hold of the ``refresh_trigger`` port at FF has +6.8 ps (+31.8 ps in run
  top_11_ten_chains). The sampling register's own clock tap is 46 ps later
  than the register that the port's input delay counts from.
* The SPEF of each corner is one extraction, because the kit's rules hold a
  single process corner. No LEF or Liberty view of the top is written, and
  the top's timing reports cover SS and FF.
* The tile's locked limits carry no budget for the cascade ports. The
  requirements fix it at 578 ps in and out, and the tile's sign-off
  configuration carries it.
* The requirements estimate about 303,000 placed cells. The design as built
  has about 161,000 (12 x 12,453 in the tiles and 11,730 in the top), with
  no logic added to reach a size.

Two changes to the ECO stage followed the release. Commit 3c6f11a checks
the rules after each route, and commit 9daf996 restores a hold margin at FF
and keeps the database of a released route for the next route. With the
margin of 10 ps, now the default, the stage took the release's routed top
to +10.1 ps of hold at FF (+58.8 ps at the curve SRAM's write data, +42.7 ps
at ``refresh_trigger``), and the whole sign-off run of the result ended
OPEN on the parasitics row alone (run top_13_eco_hold_margin). ``make
signoff`` has not been run from a clean checkout since these changes.
