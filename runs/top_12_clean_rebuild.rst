=====================================================
Top run 12: release rebuild from a clean checkout
=====================================================

This run is ``make signoff`` on a fresh clone of commit 6a74801, the commit
of release 1.0, with an empty ``build/`` folder. It rebuilt the tile from
synthesis to its views, wrote the tile's hand-off, built the top from
synthesis to GDS on those views, ran the post-route ECO stage, signed off
both levels, ran the own checks and wrote the top's hand-off. The thread
counts were those that the Makefile pins (4 for the tile, 8 for the top).
The tile and the top were then run once more under ``signoff run
--release``.

.. image:: top_12_clean_rebuild.png

The picture shows the final database of the top (variant ``base_eco``). It
is the floorplan of top_11_ten_chains.

1 Rebuild
=========

The tile came out bit for bit as tile run tile_10_cut_keepout. The
databases of the floorplan, placement, clock tree, global route, detailed
route and the final one have the same SHA-1 as that run's. The two GDS files
have the same 1,856,433 records and differ only in the date fields of the
library and structure headers. The committed tile views passed the
``[[rebuilt]]`` check against the rebuilt hand-off copies (4 of 4).

The top's synthesis, floorplan and placement databases have the same SHA-1
as those of top_11_ten_chains, and the tile views are the same files. The
clock tree differs all the same. The trunk step grouped 969 registers in the
control region and 682 further north into 13 groups, where run 11 had 1,005
and 646 in 12. Run 11's tree was built in a variant assembled from the
stages of an earlier build, and the cause of the difference was not traced.
Everything after the tree differs slightly in consequence.
Detailed routing ended with no marker after 29 minutes at 8 threads.

The ECO stage found nothing to repair and wrote no database::

    [INFO FLW-0961] eco 6_0_eco_0 extracted: setup 56.0 ps, TNS 0 ps at SS; hold 2.6 ps, TNS 0 ps at FF; 0 setup and 0 hold endpoints; 0 slew and 0 cap pins
    [INFO FLW-0962] eco: 6_0_eco_0 has no miss, nothing written
    top-eco: 0 rounds routed in 0 min

The whole ``make signoff`` ran from 02:07 to 05:32 UTC, while other
sign-off runs and an ECO development run shared the machine. It exits with
an error, because the top's verdict is not PASS.

2 Sign-off
==========

The verdicts of the four sign-off runs are listed below.

=============================  ===============  ============================================
Run                            Verdict          Checks
=============================  ===============  ============================================
hpg_tile, ``make signoff``     SIGNOFF PASS     29 passed
hpg_top, ``make signoff``      SIGNOFF OPEN     29 passed, parasitics open (``tool:`` row)
hpg_tile, ``--release``        SIGNOFF PASS     29 passed, rebuilt views included
hpg_top, ``--release``         SIGNOFF FAIL     29 passed, parasitics failed
=============================  ===============  ============================================

The release bars allow no open item, so the ``tool:`` row of the
parasitics check fails the top's release run. Nothing else differs between
the two runs of the top::

    SIGNOFF OPEN hpg_top (not signed off): 29 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL hpg_top (not signed off): 29 passed; failed: parasitics; not applicable: frozen, antenna, rebuilt, faults

The parasitics check finds 891 of 13,185 loaded nets without parasitics
(13,186 in run 11, which had one cell more), the same cascade and scan nets
between abutted tiles. ``make checks-abutment`` on the final database
read::

    abutment_nets: 12294 nets in build/signoff/hpg_top/parasitics/SS.spef, 0 of them without wire
    abutment_nets: 891 nets of macro pins only without wire, 891 with touching pins, 0 apart, 0 other nets without wire

The record check passed at both levels against ``runs/signoff.csv``.

3 Result
========

The table compares the rebuild with run 11. Sign-off figures are in the
functional mode, which binds in every row.

=====================================  ===============  ===============
Figure                                 Run 11           Run 12
=====================================  ===============  ===============
Setup WNS at SS, sign-off              +54.8 ps         +56.0 ps
Hold WNS at SS / FF, sign-off          +28.3 / +4.3     +28.5 / +2.6 ps
Worst slew at SS                       288.5 ps         286.7 ps
Clock pin slew at TT                   44.4 ps          44.5 ps
Root to any flop, SS / FF (flat)       496.0 / 334.0    499.4 / 336.7 ps
Skew across the hierarchy, SS / FF     53.1 / 40.1      53.4 / 39.3 ps
Neighbouring tile clock pins, SS       6.6 ps           6.7 ps
Static drop VDD / VSS, sign-off        0.587 / 0.632%   0.587 / 0.632%
Drop with the tile added, VDD / VSS    0.786 / 0.809%   0.786 / 0.809%
Power at TT                            153.4 mW         153.4 mW
Own cells placed                       11,731           11,730
SLVT share of own cells                2.7%             2.5%
Largest tile port, model to flat       9.0 ps           9.0 ps
Worst cascade hop hold at FF           56.2 ps          55.3 ps
Scan input hold at FF                  63.1 to 81.0     62.7 to 81.0 ps
=====================================  ===============  ===============

The narrowest margin is again hold at FF into the curve SRAM's write data::

    hold/func/FF 0.002578 ns (at least 0), u_blend.ram_wdata[45]$_DFFE_PP_/QN to u_curve_ram.u_sram/wd_in[45]

It is 1.7 ps thinner than in run 11 after the change of the clock tree.
The path ends on an SRAM that has a typical timing view only, so the figure
is an estimate. The flow repairs hold to a 10 ps margin after the tree
(``HOLD_SLACK_MARGIN``), but the ECO stage counts any hold slack of zero or
more as met, so the margin that routing took was not restored.
This is listed as a weakness of the release.

The narrowest margin that rests on no SRAM view is the hold of the
``refresh_trigger`` port at FF, +6.8 ps in the hand-off's port report
(+31.8 ps in run 11). The port's input delay counts from the register
nearest the mean clock arrival (280.5 ps), and the sampling register
``u_sequencer.trigger_sample`` sits on a tap of its own that the clock
reaches at 326.5 ps. The cause of the change against run 11 was not traced.

4 Own checks
============

Every project check of ``make signoff`` passed. The figures are listed
below.

=======================  ============================================================
Check                    Figure
=======================  ============================================================
checks-reset-*           no control output unknown after reset, RTL and netlist
checks-scan-tile, -top   8 chains and 2,123 flops; 10 chains and 27,205 flops
checks-chains-top        1,729 of 1,729 top scan flops on exactly one chain
checks-vt-*              SLVT 9.3% of the tile, 2.5% of the top's own cells
checks-clock             tile insertion 129.1 ps, tile skew 40.0 ps (SS)
checks-flat              every tile port within 10 ps of flat timing, largest 9.0 ps
checks-cascade           worst hop 114.5 ps at SS and 55.3 ps at FF
checks-ir                VDD 0.786%, VSS 0.809% with the tile's share, limit 2%
tile-clock               143.4 ps insertion, 40.0 ps skew at WC
tile-ir                  VDD 0.380%, VSS 0.413% at activity 0.01, limit 0.5%
top-clock                root to flop 500.6 ps (``clk``) and 403.7 ps (``cfg_clk``)
                         at SS, skew 70.2 ps, neighbours 6.7 ps
=======================  ============================================================

``top-clock`` combines the arrivals at the top's registers and SRAM clock
pins with the tile's insertion from its timing view, while ``checks-clock``
reads every flop in flat timing, so the two skews differ.

5 Faults and gaps
=================

``make checks-faults`` is not part of ``make signoff``. It was run on this
build afterwards, and each own check failed on its bad input::

    checks-faults: 8 of 8 checks failed on their bad inputs

The ECO stage's rule check after each route (commit 3c6f11a) came after the
release commit and was not exercised here, since the stage routed nothing.
