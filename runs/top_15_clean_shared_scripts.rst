=====================================================
Top run 15: clean rebuild with the shared scripts
=====================================================

This run is ``make signoff`` on a fresh clone of commit 0c83c33 with an
empty ``build/`` folder, at the thread counts that the Makefile pins (4 for
the tile, 8 for the top). Since run 14 the timing, view, scan and fault
scripts read their libraries and databases through shared procedures and
modules, and the top's hand-off writes a late and an early timing model at
each corner. No RTL, constraint of sign-off or flow setting changed. The
run checks that the flow still rebuilds run 14 from a clean checkout, and
that ``make signoff`` writes the new hand-off.

.. image:: top_15_clean_shared_scripts.png

The picture shows the final database of the top (variant ``base_eco``). It
is the same file as the picture of run top_14_clean_eco_margin.

1 Rebuild
=========

Every result was compared with run 14's build. The tile's databases, from
synthesis to the final one, equal run 14's byte for byte, and so those of
tile run tile_10_cut_keepout. The top's databases equal run 14's byte for
byte up to the clock tree (``4_cts.odb``). From global route on, each
database file differs from run 14's in a few hundred bytes, in lists of
object numbers whose grouping differs, while every log line of the stages
is the same apart from paths and times. The DEF written from the global
route and the final databases, with placement and every wire, equals run
14's, as do the final netlists. The GDS of both levels equal run 14's under
a layout comparison (``LayoutDiff`` in KLayout), and differ in their time
stamps only. Which part of the database holds the differing lists was not
traced.

The ECO stage repaired the routed top exactly as in run 14::

    [INFO FLW-0961] eco 6_0_eco_0 extracted: setup 56.0 ps, TNS 0 ps at SS; hold 2.6 ps, TNS 0 ps at FF; 0 setup and 0 hold endpoints; 0 slew and 0 cap pins
    [INFO FLW-0961] eco 6_0_eco_0 repaired: setup 56.0 ps, TNS 0 ps at SS; hold 10.1 ps, TNS 0 ps at FF; 0 setup and 0 hold endpoints; 0 slew and 0 cap pins
    [INFO FLW-0963] eco: 25 cells added or changed, 50 nets to route again
    [INFO FLW-0971] eco: 4 rule markers in 10 windows around the 51 nets routed, 3 nets to route again, 4 keep-outs
    [INFO FLW-0971] eco: 0 rule markers in 2 windows around the 3 nets routed, 0 nets to route again, 4 keep-outs
    top-eco: 1 rounds routed in 14 min
    [INFO FLW-0971] eco: 0 rule markers in 10 windows around the 51 nets routed, 0 nets to route again, 0 keep-outs

The whole ``make signoff`` ran from 14:04 to 17:58 UTC (3 hours 54
minutes), while trial CI runs and hand-off development shared the machine
for part of it. It exits with an error, because the top's verdict is not
PASS.

2 Sign-off
==========

The verdicts of the two sign-off runs are listed below.

=============================  ===============  ============================================
Run                            Verdict          Checks
=============================  ===============  ============================================
hpg_tile, ``make signoff``     SIGNOFF PASS     29 passed
hpg_top, ``make signoff``      SIGNOFF OPEN     29 passed, parasitics open (``tool:`` row)
=============================  ===============  ============================================

::

    SIGNOFF PASS hpg_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF OPEN hpg_top (not signed off): 29 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults

Every figure of both reports equals that of run 14, except the run time of
the RTL simulation (66.7 s against 70.7 s at the top, 69.6 s against
77.5 s at the tile). The record check passed against the figures that the
record run of run 14's build wrote (18 of 18 items at the top, 17 of 17 at
the tile). The parasitics check finds the same 891 of 13,210 loaded nets
without parasitics, the cascade and scan nets between abutted tiles::

    OPEN  parasitics   0 of 3 items passed, 42 s
            fail SS: 891 of 13210 loaded nets have no or partial parasitics (unrouted or open?): casc_data\[100\], ...

3 Own checks
============

Every project check of ``make signoff`` passed, and every line that the
checks printed equals the line of run 14 (``make checks``, the tile's clock
and drop checks and the top's clock check). The main figures are listed
below.

=======================  ============================================================
Check                    Figure
=======================  ============================================================
checks-scan-tile, -top   8 chains and 2,123 flops; 10 chains and 27,205 flops
checks-chains-top        1,729 of 1,729 top scan flops on exactly one chain
checks-vt-*              SLVT 9.3% of the tile, 2.5% of the top's own cells
checks-flat              every tile port within 10 ps of flat timing, largest 9.0 ps;
                         flat hold at FF 10.1 ps in both modes
checks-clock, -cascade,  pass, with the figures of run 14
checks-ir, checks-reset
tile-clock               143.4 ps insertion, 40.0 ps skew at WC
tile-ir                  VDD 0.380%, VSS 0.413% at activity 0.01, limit 0.5%
top-clock                root to flop 500.5 ps (``clk``) and 403.6 ps (``cfg_clk``)
                         at SS, skew 70.3 ps, neighbours 6.7 ps
=======================  ============================================================

``make checks-faults`` is not part of ``make signoff`` and was not run on
this build. It was run after the scripts were merged, on the development
build of the same databases, where each own check failed on its bad input
(8 of 8).

4 Hand-off
==========

``make signoff`` wrote both hand-offs at commit 0c83c33. The top's late and
early models, its abstract, its reports and its SDC equal byte for byte
those written while the models were developed on the final database of run
top_13_eco_hold_margin, the same database. Every readback passed, and the
models lay within 8.77 ps of flat timing at SS and 2.59 ps at FF, at the 22
port figures of that commit. Commits d58bc70, 0d17d3b and ef89d29 then
added the clock tree paths with the tiles' insertion, the supply relations
of the signal pins, a stop on a block view without ``is_macro_cell`` and
the TT comparison. The delivered hand-off was written at ef89d29 on the
build of run top_14_clean_eco_margin, whose layout and netlist equal this
run's, with ``make handoff-top HANDOFF_BUILD=``::

    pass  model comparison: hpg_top_ss_late.lib and hpg_top_ss_early.lib, 30 figures, largest difference 8.77 ps, bound 10 ps, 2 not compared
    pass  model comparison: hpg_top_tt_late.lib and hpg_top_tt_early.lib, 30 figures, largest difference 4.80 ps, bound 10 ps, 2 not compared
    pass  model comparison: hpg_top_ff_late.lib and hpg_top_ff_early.lib, 30 figures, largest difference 2.66 ps, bound 10 ps, 2 not compared

The two paths not compared at each corner are those from ``rst_n`` and
``cfg_rst_n``, which the functional constraints bound with
``set_max_delay``.

5 Not run
=========

The release runs (``signoff run --release``) were not repeated on this
build. ``make checks-faults`` was not run on it (section 3). The hand-off of
ef89d29 was not written on this build, only on run 14's (section 4).
