====================================================
Starogard-HPG releases 1.5, 1.4, 1.3 and 1.2
====================================================

1 Releases
==========

Four releases stand. Release 1.5 is release 1.4 with straps on the nets
between abutted tiles, and is signed off: both levels end their sign-off
with SIGNOFF PASS and pass the release bars. Release 1.4 is revision 2 with
three mends of the top RTL, laid out anew from the sources, and replaces
release 1.3, which made revision 2 as an ECO on the final top database of
release 1.2. Release 1.2 is revision 1. In releases 1.2 to 1.4 the top ends
its sign-off OPEN, on the parasitics check alone, which stood as a
``tool:`` row.

=======  ========  ========  ==================================================
Release  Revision  Commit    State
=======  ========  ========  ==================================================
1.5      2         ca06556   tile PASS, 29 checks; top PASS, 29 checks; both
                             PASS under ``--release``
1.4      2         884f602   tile PASS, 29 checks; top OPEN, 28 checks
                             passed, parasitics open (``tool:``)
1.3      2         96cbbcc   top (``hpg_top_rev2``) OPEN, 29 checks passed,
                             parasitics open (``tool:``); tile of release 1.2
1.2      1         ef89d29   tile PASS, 29 checks; top OPEN, 29 checks passed,
                             parasitics open (``tool:``)
=======  ========  ========  ==================================================

2 Release 1.5 (revision 2, signed off)
======================================

2.1 Release
-----------

Release 1.5 of Starogard-HPG is commit ca06556. Its RTL, register map,
``ID`` (0x4850_4702), ports, pins, outline, tile, constraints and supply
grid are those of release 1.4, and nothing changes at the ports. The top's
final database carries one strap on each of the 891 cascade and scan nets
between abutted tiles, whose pins touch so that the router gives them no
wire. Each strap is an M5 wire inside the two pin shapes that it joins, so
it adds no metal to the GDS, and the top's extraction then carries every
loaded net. The integration notes, section 11.4, describe the straps.

2.2 Build
---------

``make signoff`` lays the straps in the post-route ECO stage, after its
last route (``make top-eco-finish``), and then writes the final report and
GDS. In run top_18_abutment_straps that last part of the stage ran on the
routed ECO database of run top_17_rtl_mends, which release 1.4 built from
the sources, and the sign-off, the own checks and the top's hand-off were
run again on the result. ``make top-eco`` as a whole then ran on the same
build's routed top and wrote the same final database, DEF and netlist, bit
for bit. The top was then built again from a fresh clone of commit a6cfa46,
with only the tile's build copied into its empty build folder: synthesis,
placement, route and the ECO stage with its straps gave the same final
database, DEF and netlist, bit for bit, and the same GDS apart from its
time stamps (run top_18_abutment_straps, section 7). ``make signoff`` as one
target from a clean checkout, which also rebuilds the tile and signs both
levels off, was not run for this release.

2.3 Sign-off
------------

The verdicts of run top_18_abutment_straps are listed below, with the
number of checks passed. The tile's plain sign-off is that of run
top_17_rtl_mends, on the same tile database and sources.

=========  ==================================  ================================
Level      Run                                 Verdict
=========  ==================================  ================================
hpg_tile   sign-off (run top_17_rtl_mends)     PASS, 29
hpg_tile   ``--release``                       PASS, 29
hpg_top    sign-off with ``--record``          PASS, 29
hpg_top    ``--release``                       PASS, 30
=========  ==================================  ================================

The parasitics check finds parasitics on 13,143 of 13,143 loaded nets at
SS, TT and FF. Every other figure of the top's sign-off equals that of run
top_17_rtl_mends (section 3.4) except the wire length, 223,473 um against
223,295 um, which gains the 178.2 um of the straps. Every project check passed, and
each of the ten failed on its bad input under ``make checks-faults``, the
abutment check on a strap moved by one M5 pitch. The top's hand-off models
lie within 8.69 ps, 4.77 ps and 2.66 ps of flat timing at SS, TT and FF.

2.4 Open items
--------------

The items of release 1.4 (section 3.5) stand, apart from the parasitics row
and the release run, which are closed. ``make signoff`` as one target was
not run on the sources of release 1.5 (section 2.2), and the tile was not
built again for it.

3 Release 1.4 (revision 2, mended)
==================================

3.1 Release
-----------

Release 1.4 of Starogard-HPG is commit 884f602. It keeps the register map
and ``ID`` of revision 2 (0x4850_4702, with ``SWEEPS`` at 0x007), its ports,
pins, outline, tile, constraints and supply grid, and mends three faults of
the top RTL of release 1.3. The changes seen at the ports are listed below.

=============================  ==============================================
Mend                           Effect at the ports
=============================  ==============================================
The tiles take the top's       None at 32 segments, the value at which the
``SEGMENTS``                   tile is hardened and the top is built. A top
                               elaborated at 16 now blends and selects 16
                               segments alike.
``ARMED`` clears a fixed time  ``STATUS.ARMED`` falls in cycle ``s + 10``
after the exchange             after the sweep start that performs the
                               exchange, however closely further sweeps
                               follow, and a waiting update then goes on.
                               Before, triggers 8 or fewer cycles apart kept
                               it set, and the update and every withheld
                               write waited until they paused.
The register port registers    The port is cleared on the second ``cfg_clk``
the configuration reset        edge after ``cfg_rst_n`` falls, not the first,
                               and takes a new request from edge 4, not 3. A
                               request that meets the edge at which the reset
                               arrives is passed on whole or not at all.
=============================  ==============================================

The Starogard-HPG interface specification, sections 1.2, 3.1 and 4.2, gives
the figures, and the integration notes, section 11, what changes for chip
integration.

3.2 Contents
------------

The contents are those of release 1.2 (section 5.2), with revision 2's
RTL, testbench and model changes in the sources. The revision 2 ECO of
release 1.3 (its patch, make targets, scripts and sign-off configuration)
is kept under ``eco/rev2``, outside the build and CI. It runs at commit
4f16ca7, where ``make rev2`` builds release 1.3 from a clean checkout.

3.3 Build
---------

``make signoff`` builds both levels, signs them off, runs the own checks and
writes both hand-offs. In run top_17_rtl_mends it ran as one target at
commit 322d14f, on a build folder that held only a tile build of the same
sources, which the target builds again. The tile's databases and views are
those of release 1.2. The top was placed and routed anew, and its ECO stage
changed 16 cells and routed 37 nets again. The tile's and the top's sign-off
were run again on that build after the tile's bench had been given a copy
of the top RTL without the ``SEGMENTS`` override (run top_17_rtl_mends,
section 3).

3.4 Sign-off
------------

The verdicts of run top_17_rtl_mends are listed below. Only SIGNOFF PASS
counts as signed off.

=========  ==================================  ================================
Level      Run                                 Verdict
=========  ==================================  ================================
hpg_tile   sign-off of the tile, run again     PASS, 29 checks
hpg_top    sign-off with ``--record``          OPEN, 28 checks passed,
                                               parasitics open (``tool:``)
=========  ==================================  ================================

The top's record run writes its figures into ``runs/signoff.csv`` and so
judges no record. The parasitics check finds the 891 abutment nets of every
earlier top run, of 13,143 loaded nets. Every project check passed, and
each failed on its bad input under ``make checks-faults`` (9 of 9). The top's
late and early models lie within 8.69 ps, 4.77 ps and 2.66 ps of flat timing at SS, TT and FF.

The main figures are listed below beside those of release 1.2 (section
5.5). Timing is from the sign-off runs with 5% OCV, in the functional mode,
which binds.

=======================================  ====================  ====================
Figure                                   Release 1.2           Release 1.4
=======================================  ====================  ====================
Setup slack at SS                        +56.0 ps              +48.8 ps
Hold slack at FF                         +10.1 ps              +9.8 ps
Worst slew at SS                         255.1 ps of 320 ps    252.5 ps of 320 ps
Placed own cells, registers              11,755, 1,733         11,682, 1,755
Power at TT, workload                    153.4 mW              153.2 mW
Drop with the tile added, VDD / VSS      0.786 / 0.809%        0.786 / 0.809%
SLVT share of the top's own cells        2.5%                  2.9%
Root to flop, skew (SS, flat)            499.3 ps, 53.5 ps     502.0 ps, 67.2 ps
Neighbouring tile clock pins (SS)        6.7 ps                13.9 ps
Tile ports, model against flat           largest 9.0 ps        largest 9.0 ps
Scan chains 8 and 9                      1,648 and 81 flops    1,669 and 82 flops
=======================================  ====================  ====================

3.5 Open items
--------------

The items of release 1.2 (section 5.6) stand, with the figures of run
top_17_rtl_mends, and the items below are added.

* The ECO stage's route needed all 8 of its attempts in run
  top_17_rtl_mends, so a larger repair could fail the stage. Corner spacing
  against held wires clears slowly.
* ``ID`` reads 0x4850_4702 as in release 1.3, so software cannot tell
  release 1.4 from release 1.3 by the register.
* ``signoff run --release`` was not run; it would fail on the open row.

4 Release 1.3 (revision 2)
==========================

4.1 Release
-----------

Release 1.3 of Starogard-HPG is commit 96cbbcc. Revision 2 adds the
read-only register ``SWEEPS`` at word address 0x007, which counts sweep
starts, and reads ``ID`` as 0x4850_4702 (the Starogard-HPG interface
specification, sections 4.6 and 4.7). No port, pin, tile or constraint
changes. The RTL and test change is one patch, ``eco/rev2.patch``, which
the build applies to copies of ``rtl/``, ``tb/``, the reset check's bench
and the reference model, so that the committed sources remain release 1.2.
The Starogard-HPG specification, section 9, gives the method, and run
top_16_rev2_eco its result.

4.2 Contents
------------

The locations below are those of commit 96cbbcc. The committed files now
stand under ``eco/rev2``, outside the build.

==============================  ==============================================  ==========
Item                            Location                                        Kind
==============================  ==============================================  ==========
RTL and test patch              ``eco/rev2.patch``                              committed
Patched sources                 ``build/rev2/src``                              built
ECO scripts                     ``flow/rev2/``, ``mk/rev2*.mk``,                committed
                                ``scripts/eco_cones.py``
Sign-off configuration          ``signoff/hpg_top_rev2.toml``,                  committed
                                ``signoff/hpg_top_rev2_frozen.toml``,
                                ``designs/hpg_top_rev2.json``
ECO database, GDS, netlist      ``build/top/results/asap7/hpg_top/rev2_all``    built
Top hand-off                    ``build/handoff/rev2``                          built
Sign-off report                 ``build/signoff/hpg_top_rev2``                  built
==============================  ==============================================  ==========

The tile, its views and its hand-off are those of release 1.2.

4.3 Build
---------

At commit 96cbbcc, ``make rev2`` builds revision 2 from a clean checkout:
the release's top database (rebuilt by ``make signoff-build`` where it is
missing), the patch, its synthesis, the cones, the edit of the database,
the route of all nets with the repair rounds, fill and GDS, then sign-off,
the own checks and the hand-off, and ``make signoff`` rebuilds and signs
off release 1.2. Run
top_16_rev2_eco ran these steps one by one on an empty build folder; ``make
rev2`` and ``make signoff`` as single targets were not run. The route of
the touched nets alone (``make rev2-eco``) is scripted too, but did not
reach a clean result in that run (section 4.5).

4.4 Sign-off
------------

Run top_16_rev2_eco signed off revision 2 with ``make rev2-signoff``
(``signoff/hpg_top_rev2.toml``, variant ``rev2_all``)::

    SIGNOFF OPEN hpg_top_rev2 (not signed off): 29 passed; open: parasitics; not applicable: antenna, rebuilt, faults, record

The configuration includes the top's locked limits and a ``[frozen]``
table that starts from release 1.2's final top database. Ports, pins, pin
order, outline, placement and clock tree passed, with the 17 new registers
and the 304 removed gates excepted, and every goal passed: no start cell
moved, 304 removed, 555 added (at least 531), 1,750 registers, 24 repair
cells (at most 59). The tile's sign-off is that of release 1.2 on the same
tile GDS (PASS, 29 checks), which the levels check read. Every own check of
``make rev2-checks`` passed.

The main figures beside those of release 1.2 (section 5.5) are listed
below, from the sign-off runs of run top_16_rev2_eco.

=======================================  ====================  ====================
Figure                                   Release 1.2           Release 1.3
=======================================  ====================  ====================
Setup slack at SS                        +56.0 ps              +46.0 ps
Hold slack at FF                         +10.1 ps              +10.2 ps
Worst slew at SS                         255.1 ps of 320 ps    252.1 ps of 320 ps
Placed own cells, registers              11,755, 1,733         12,006, 1,750
Power at TT, workload                    153.4 mW              153.5 mW
Drop with the tile added, VDD / VSS      0.786 / 0.809%        0.786 / 0.809%
SLVT share of the top's own cells        2.5%                  2.7%
Root to flop, skew (SS, flat)            499.3 ps, 53.5 ps     496.2 ps, 52.8 ps
Tile ports, model against flat           largest 9.0 ps        largest 9.0 ps
=======================================  ====================  ====================

4.5 Open items
--------------

The items below stand open in release 1.3, besides those of release 1.2
that it keeps (section 5.6).

* The parasitics check stands open as the ``tool:`` row
  ``hpg_top_rev2:parasitics``, with the same 891 abutment nets and the same
  evidence as the release's row.
* Revision 2 is signed off on a route of all nets: the route of only the
  nets whose pins changed still had 49 router markers after three routes
  in run top_16_rev2_eco and was stopped. The cells, pins and clock tree of
  release 1.2 are kept, but every wire of the die is new.
* The copied cones hold 514 gates where a hand-made change would need about
  70, because whole fan-in cones of the changed registers are copied.
* ``make rev2`` and ``make signoff`` have not been run as single targets
  from a clean checkout; run top_16_rev2_eco ran their steps one by one.
* ``signoff run --release`` was not run for revision 2; it would fail on
  the open row, as the release's does.

5 Release 1.2 (revision 1)
==========================

5.1 Release
-----------

Release 1.2 of Starogard-HPG is commit ef89d29. It holds the RTL of both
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
alone (section 5.4).

5.2 Contents
------------

The release consists of the files listed below. The built views come from
the rebuild of section 5.3.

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
a ``[[rebuilt]]`` entry, which passed in the rebuild of section 5.3. The top's
views are described in the Starogard-HPG integration notes, section 9.4,
with what was and was not checked about them.

5.3 Rebuild
-----------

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

Run top_16_rev2_eco rebuilt release 1.2 once more on an empty build folder
at commit 846dc7b, whose release flow is that of release 1.3, and ran the
steps of ``make signoff`` after the rebuild one by one. Its ECO stage
printed the same lines, both sign-off runs gave the verdicts and figures of
section 5.4, every own check passed with the same figures, and the top's
models lay within 8.77, 4.80 and 2.66 ps of flat timing at SS, TT and FF.

5.4 Sign-off
------------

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

5.5 Figures
-----------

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

5.6 Open items
--------------

The items below stand open in release 1.2.

* The parasitics check of the top stands open as a ``tool:`` row
  (section 5.4), so the top of this release does not reach SIGNOFF PASS.
  Release 1.5 closes it with straps on the nets between abutted tiles.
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
