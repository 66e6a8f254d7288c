=====================================================
Top run 14: clean rebuild with the ECO hold margin
=====================================================

This run is ``make signoff`` on a fresh clone of commit f7bd877 with an
empty ``build/`` folder, at the thread counts that the Makefile pins (4 for
the tile, 8 for the top). Since run 12 the post-route ECO stage checks the
rules after each route and restores a hold margin of 10 ps at FF by
default. The target rebuilt both levels, ran the ECO stage on the routed
top, signed off both levels, ran the own checks and wrote both hand-offs.
``make checks-faults`` followed on the same build.

.. image:: top_14_clean_eco_margin.png

The picture shows the final database of the top (variant ``base_eco``). It
is the same file as the picture of run top_13_eco_hold_margin, because the
database is the same.

1 Rebuild
=========

Every database that the run wrote was compared with the earlier builds by
``cmp``. The tile's databases, from synthesis to the final one, are those of
run 12's rebuild and so of tile run tile_10_cut_keepout. The top's
databases, from synthesis to the routed ``6_final.odb`` of variant ``base``,
are those of run top_12_clean_rebuild, the clock tree included. Every
database of the ECO stage, the final one included, is that of run
top_13_eco_hold_margin, which took a copy of run 12's routed top through the
same stage. The flow therefore repeats exactly at its pinned thread counts.
Run 11's different clock tree (13 trunk groups in runs 12 and 14, 12 in run
11) came from run 11's variant, which was assembled from the stages of an
earlier build. Which of its inputs differed was not traced.

The ECO stage read the routed top and repaired it in one round::

    [INFO FLW-0961] eco 6_0_eco_0 extracted: setup 56.0 ps, TNS 0 ps at SS; hold 2.6 ps, TNS 0 ps at FF; 0 setup and 0 hold endpoints; 0 slew and 0 cap pins
    [INFO FLW-0961] eco 6_0_eco_0 repaired: setup 56.0 ps, TNS 0 ps at SS; hold 10.1 ps, TNS 0 ps at FF; 0 setup and 0 hold endpoints; 0 slew and 0 cap pins
    [INFO FLW-0963] eco: 25 cells added or changed, 50 nets to route again
    [INFO FLW-0971] eco: 4 rule markers in 10 windows around the 51 nets routed, 3 nets to route again, 4 keep-outs
    [INFO FLW-0971] eco: 0 rule markers in 2 windows around the 3 nets routed, 0 nets to route again, 4 keep-outs
    [INFO FLW-0962] eco: 6_0_eco_1 has no miss, nothing written
    top-eco: 1 rounds routed in 20 min
    [INFO FLW-0971] eco: 0 rule markers in 10 windows around the 51 nets routed, 0 nets to route again, 0 keep-outs

The 25 cells are 17 hold buffers and 8 slew buffers, as in run 13.

The whole ``make signoff`` ran from 07:25 to 11:38 UTC (4 hours 12
minutes), while hand-off development runs shared the machine. It exits with
an error, because the top's verdict is not PASS.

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

Every figure of the top's report equals that of run 13's whole sign-off run,
except the run time of the RTL simulation. The parasitics check finds 891
of 13,210 loaded nets without parasitics, the same cascade and scan nets
between abutted tiles. ``make checks-abutment`` on the final database and
sign-off's SPEF read::

    abutment_nets: 12319 nets in .../build/signoff/hpg_top/parasitics/SS.spef, 0 of them without wire
    abutment_nets: 891 nets of macro pins only without wire, 891 with touching pins, 0 apart, 0 other nets without wire

Both levels were then run once more under ``signoff run --release`` on
this build, at commit 3b7ea3e. The tile passed, and the top failed on the
parasitics row alone, as in run 12::

    SIGNOFF PASS hpg_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF FAIL hpg_top (not signed off): 29 passed; failed: parasitics; not applicable: frozen, antenna, rebuilt, faults

3 Result
========

The table compares the rebuild with run 12, the rebuild of release 1.0.
Sign-off figures are in the functional mode, which binds in every row.

=====================================  ===============  ===============
Figure                                 Run 12           Run 14
=====================================  ===============  ===============
Setup WNS at SS, sign-off              +56.0 ps         +56.0 ps
Hold WNS at SS / FF, sign-off          +28.5 / +2.6     +29.9 / +10.1 ps
Worst slew at SS                       286.7 ps         255.1 ps
Clock pin slew at TT                   44.5 ps          44.5 ps
Root to any flop, SS / FF (flat)       499.4 / 336.7    499.3 / 336.6 ps
Skew across the hierarchy, SS / FF     53.4 / 39.3      53.5 / 39.3 ps
Neighbouring tile clock pins, SS       6.7 ps           6.7 ps
Static drop VDD / VSS, sign-off        0.587 / 0.632%   0.587 / 0.632%
Drop with the tile added, VDD / VSS    0.786 / 0.809%   0.786 / 0.809%
Power at TT                            153.4 mW         153.4 mW
Own cells placed                       11,730           11,755
SLVT share of own cells                2.5%             2.5%
Largest tile port, model to flat       9.0 ps           9.0 ps
Worst cascade hop hold at FF           55.3 ps          55.3 ps
Scan input hold at FF                  62.7 to 81.0     62.7 to 81.0 ps
=====================================  ===============  ===============

The narrowest margin is now hold at FF on a scan path between two
registers of the sequencer, which the ECO stage repaired to its margin::

    hold/func/FF 0.010109 ns (at least 0), u_sequencer.ram_wdata[22]$_DFFE_PP_/QN to u_sequencer.gather_data[36]$_DFF_P_/SI

The curve SRAM's write data, run 12's narrowest path at +2.6 ps, and the
``refresh_trigger`` port, at +6.8 ps in run 12, read +58.8 ps and +42.7 ps,
as in run 13.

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
top-clock                root to flop 500.5 ps (``clk``) and 403.6 ps (``cfg_clk``)
                         at SS, skew 70.3 ps, neighbours 6.7 ps
=======================  ============================================================

``make checks-faults`` is not part of ``make signoff``. It was run on this
build afterwards, and each own check failed on its bad input::

    checks-faults: 8 of 8 checks failed on their bad inputs

5 Hand-off
==========

``make signoff`` wrote the tile's hand-off and the top's hand-off of commit
f7bd877 (GDS, netlist, SPEF, SDC, timing reports at SS and FF, the tile port
report and the drop). The top's abstract LEF, its Liberty views and the TT
reports came with commits 9ebd2c0 and 3b7ea3e, which change nothing before
the hand-off. The top's hand-off was then written again on this build at
commit 3b7ea3e with ``make handoff-top HANDOFF_BUILD=``, in 8 minutes. It
read every view back::

    pass  lef readback: hpg_top.lef, supply ports on M9 equal to the straps (VDD 29, VSS 29), no other pin touches them, 58 under the M9 obstruction
    pass  liberty readback: hpg_top_ss.lib, 190 ports as in hpg_top.v, pg_pin VDD 0.63 V, VSS 0.0 V, read by OpenSTA and Yosys
    pass  liberty readback: hpg_top_tt.lib, 190 ports as in hpg_top.v, pg_pin VDD 0.70 V, VSS 0.0 V, read by OpenSTA and Yosys
    pass  liberty readback: hpg_top_ff.lib, 190 ports as in hpg_top.v, pg_pin VDD 0.77 V, VSS 0.0 V, read by OpenSTA and Yosys

The SS and FF timing reports and the SDC of both hand-offs are the same
files. The LEF, the three Liberty views and the TT reports are the same
files as those written on run 13's database while the views were developed.

6 Not run
=========

``make signoff`` makes no ``--record`` run, so the record check of this run
passed against the figures of tile run tile_09_trunk_tree and top run
top_11_ten_chains. Section 7 gives the record run made later on this build.

7 Record run
============

Both levels were signed off again on this build with ``--record`` (signoff
1.6d, 6 threads, the tile first), with the checkout at commit f5ad5f1, whose
flow equals that of f7bd877. ``runs/signoff.csv`` now holds their figures.
The verdicts are listed below.

=============================  ===============  ============================================
Run                            Verdict          Checks
=============================  ===============  ============================================
hpg_tile, ``--record``         SIGNOFF PASS     28 passed, record not compared
hpg_top, ``--record``          SIGNOFF OPEN     28 passed, parasitics open (``tool:`` row),
                                                record not compared
=============================  ===============  ============================================

With ``--record`` the command writes the figures instead of comparing them,
so the record check is not applicable and both runs count one check fewer
than the runs of section 2. The parasitics check was tried again and finds the same 891 of
13,210 loaded nets without parasitics at SS, TT and FF. The figures that
changed from the earlier record are listed below.

=========================  ==================  ==================
Figure                     Earlier record      This build
=========================  ==================  ==================
Tile setup slack           15.9 ps             16.0 ps
Tile hold slack            14.1 ps             19.6 ps
Tile wire length           49,153 um           49,171 um
Tile power                 4.556 mW            4.556 mW
Top setup slack            54.8 ps             56.0 ps
Top hold slack             4.3 ps              10.1 ps
Top cell area              1,741.8 um2         1,744.8 um2
Top wire length            223,774 um          223,760 um
=========================  ==================  ==================

The earlier record held tile run tile_09_trunk_tree and top run
top_11_ten_chains.
