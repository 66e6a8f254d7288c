==========================================
Starogard-HPG release 1.2
==========================================

1 Release
=========

Release 1.2 of Starogard-HPG is commit 8788749. It holds the RTL of both
levels, frozen at commit 06947c3 with the two changes of commit dd75894
(ten scan ports, one ``rst_n`` register a tile), the constraints, the flow,
the sign-off configurations with their locked limits, and the tile's LEF and
Liberty views under ``views/hpg_tile``. Every other view is rebuilt by
``make signoff`` and is not committed.

Against release 1.1 (commit 3b7ea3e) the top's hand-off replaces its one
timing model a corner with a late and an early model a corner, which carry
the top's own OCV, the earliest clock-to-output, the tiles' insertion in the
clock tree paths and the supply relations of every signal pin, and
``make handoff-top`` compares them with flat timing. The timing and view
scripts share their library reading and a few other pieces of code, with
every output unchanged. The RTL, the constraints of sign-off and every
database of the flow are those of release 1.1.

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
late and early Liberty at SS,
TT and FF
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

``make signoff`` ran on a fresh clone of commit 0c83c33 with an empty
``build/`` folder, at the thread counts that the Makefile pins (4 for the
tile, 8 for the top). The run record is top_15_clean_shared_scripts. The
target exits with an error because the top's verdict is not PASS. The
commits that follow 0c83c33 up to ef89d29 change only the top's hand-off
(its scripts and make target) and the documents, and one comment of the
tile's flow settings. The hand-off of ef89d29 was written with ``make
handoff-top HANDOFF_BUILD=`` on the build of run top_14_clean_eco_margin,
whose layout and netlist equal those of this rebuild.

The tile's databases equal those of tile run tile_10_cut_keepout byte for
byte. The top's placement, wires and netlist equal those of run
top_14_clean_eco_margin, and so of release 1.1, and the ECO stage added the
same 17 hold and 8 slew buffers and routed the same 51 nets again.

4 Sign-off
==========

The verdicts are listed below. Only SIGNOFF PASS counts as signed off.

=========  ============================  ==============  ================
Level      Run                           make signoff    ``--release``
=========  ============================  ==============  ================
hpg_tile   top_15_clean_shared_scripts   PASS, 29        PASS, 29 (1.1)
hpg_top    top_15_clean_shared_scripts   OPEN, 29        FAIL, 29 (1.1)
=========  ============================  ==============  ================

The number after each verdict counts the checks passed. Every figure of
both sign-off reports equals that of run top_14_clean_eco_margin, apart
from the run time of the RTL simulation. The release runs were not
repeated for this release. Those of release 1.1, made on the build of run
top_14_clean_eco_margin, are given, because the sign-off configurations and
the judged layouts and netlists are the same. At the top, the
parasitics check is the only one that does not pass. It finds 891 of 13,210
loaded nets without parasitics, every one of them a cascade or scan net
between abutted tiles whose pins touch and which carry no wire. The row in
``signoff/pending`` that holds it open starts with ``tool:``, because the
command has nothing to extract on these nets. The release bars allow no open
row, so the top's release run fails on it.
``make checks-abutment`` gives the evidence for the row, and flat timing
across the hierarchy (``make checks-flat``) is the check that stands in for
it.

Every project check passed on the rebuild: reset, scan shift at both
levels, chain membership, SLVT share, clock across the hierarchy, flat
timing and the tile model comparison, cascade and scan input hold, drop
with the tile added, and the tile's own clock and drop. Each printed the
same line as in run top_14_clean_eco_margin, on whose build each of them
failed on its bad input under ``make checks-faults`` (8 of 8), as they did
again after the scripts were merged, on the development build of the same
databases. The late
and early models of the top's hand-off lie within 8.77 ps of flat timing at
SS, 4.80 ps at TT and 2.66 ps at FF, against a bound of 10 ps.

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

The items below stand open in release 1.2.

* The parasitics check of the top stands open as a ``tool:`` row
  (section 4), so the top cannot reach SIGNOFF PASS while the tiles abut.
* The SRAMs have one typical timing view, so every SRAM path, the drop and
  the power are estimates. The narrowest hold margin of the top at FF,
  +10.1 ps, is the margin that the ECO stage restores.
* The SPEF of each corner is one extraction, because the kit's rules hold a
  single process corner.
* The top's late and early Liberty views model the functional mode only,
  with ideal edges at the ports, so they lie up to 8.8 ps on the optimistic
  side of flat timing at SS. They were compared with flat timing in a
  netlist of one instance, and no chip-level design has used them. The
  integration notes, section 9.4, list their limits.
* The tile's locked limits carry no budget for the cascade ports. The
  requirements fix it at 578 ps in and out, and the tile's sign-off
  configuration carries it.
* The requirements estimate about 303,000 placed cells. The design as built
  has about 161,000 (12 x 12,453 in the tiles and 11,755 in the top), with
  no logic added to reach a size.
