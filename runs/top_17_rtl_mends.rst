=======================================================
Top run 17: revision 2 with three RTL mends, new layout
=======================================================

Three faults were found in the top RTL of release 1.3 (revision 2). The
tiles kept 32 segments when the top was built with 16, an armed exchange
stayed armed while sweep starts came 8 or fewer cycles apart, and the
register port took the configuration reset's asynchronous assertion
straight into its synchronous logic. Each was mended at its cause in the top
RTL, and revision 2's register changes, until then a patch applied to copies
of the sources, were merged into them. The top was then laid out anew from
the sources with the flow of release 1.2, and the revision 2 ECO left the
build.

.. image:: top_17_rtl_mends.png

The picture shows the final database of the top (variant ``base_eco``).

1 Faults and mends
==================

The faults, their causes and the mends are listed below. Each mend is in
the top RTL alone, and the tile RTL is unchanged.

=========================  ================================  =====================================
Fault                      Cause                             Mend
=========================  ================================  =====================================
At ``SEGMENTS`` = 16 the   ``hpg_top`` instantiated          The tiles take the top's ``SEGMENTS``.
tiles chose segment and    ``hpg_tile`` without passing      Synthesis drops the override on the
fraction for 32            ``SEGMENTS``                      tile's Liberty black box, so the
                                                             netlist keeps ``hpg_tile``
``ARMED`` stayed set, and  ``armed`` cleared on              ``armed`` clears on a count of its own,
a waiting update stalled,  ``first_passed``, and every       loaded by the sweep start that
while sweep starts came 8  sweep start reloaded the count    performs the exchange and not
or fewer cycles apart      behind it                         restarted by later starts
A configuration reset      The synchronizer's asynchronous   The port takes the synchronized reset
falling just before an     assertion reached 81 flop bits    one ``cfg_clk`` register later
edge could pass on a torn  of the port through logic         (``cfg_port_rst_n``)
request
=========================  ================================  =====================================

The other users of the sweep-start count were read for the same restart.
``first_clear`` gates COEF and SWAP and must follow the latest sweep, and a
message that finds a sweep start blocks the next start until it has been
sent, so the restart delays it by at most one start.

Each mend has a test that fails on the RTL before the mend and passes after
it. The runs were made on a copy of the sources with revision 2 merged and
the mends left out.

=====================================  =================================  =================
Test                                   Before the mend                    After
=====================================  =================================  =================
``make bench16``, every run at 16      all 11 runs fail, smoke included   11 of 11 pass
segments
Bench run ``segments`` at 16           23 errors: code 25 for 21,         passes at 16 and 32
                                       records 1 and 5 for 0 and 2,
                                       records 16 to 31 above 2,047
Bench run ``armed``                    399 errors                         passes at 16 and 32
``make checks-reset-domains``          14 endpoints on 81 flop bits       passes
=====================================  =================================  =================

The ``armed`` run sends triggers every 6 cycles for 2,400 cycles behind a
waiting update. On the mended RTL ``ARMED`` falls in cycle ``s + 10`` (a
``STATUS`` read performed in ``s + 9`` returns 0x18, one in ``s + 10``
0x08), and the update's SWAP is chosen in cycle ``s + 406`` at 32 segments,
10 cycles after the sweep start of cycle ``s + 396``, which found it waiting
and held the next start until its FENCE returned. The specification,
section 6, gives ``s + 392`` for an update that meets no other traffic.
Spacings of 2 to 8 cycles give ``s + 402`` to ``s + 406``.

The configuration reset now clears the port on the second ``cfg_clk`` edge
after ``cfg_rst_n`` falls, one edge later than before. The ``resets`` run
failed 11 times with "reg_ack rose without reg_req" on the mended RTL,
where the host drops its request together with the reset and the port
still finishes the transfer on the first edge. Its port monitor now allows
that edge, and the interface specification, section 1.2, states it.

2 Rebuild
=========

``make signoff`` ran as one target at commit 322d14f with the testbench
and documents of the next commits still being written, on a build folder
that held only a tile build of the same sources, which the target builds
again. The tile's databases and views are those of tile run
tile_10_cut_keepout: its sign-off's rebuilt check holds the rebuilt LEF and
Liberty views equal to the committed ones, and every tile figure of the
sign-off record stands. The target ran from 16:54 to 19:41 UTC.

The top's synthesis gives 9,624 own cells and 1,755 flops, against 9,477
and 1,733 in release 1.2: 17 registers of ``SWEEPS``, 4 of the exchange
count and the port's reset register. The tile instances keep the module
name ``hpg_tile``. Timing after each stage is listed below.

======================  ===========  ===========
Stage                   Setup (SS)   Hold (FF)
======================  ===========  ===========
Placement               +3.5 ps      -13.1 ps
Clock tree and repair   +49.6 ps     +9.9 ps
Routed, extracted       +43.3 ps     +8.4 ps
ECO stage, extracted    +48.8 ps     +10.1 ps
======================  ===========  ===========

The ECO stage repaired the routed top in one round, with 16 cells added or
changed and 31 nets to route again. The route of those nets took all 8 of
its attempts. The rule check found corner spacing between the new wires and
held ones, 14 markers after the first route, and the keep-outs that the
next routes put over those corners gave end-of-line and short markers
against the keep-outs themselves. The eighth route left no marker around
the 37 nets that it routed::

    [INFO FLW-0961] eco 6_0_eco_0 extracted: setup 43.3 ps, TNS 0 ps at SS; hold 8.4 ps, TNS 0 ps at FF; 0 setup and 0 hold endpoints; 0 slew and 0 cap pins
    [INFO FLW-0961] eco 6_0_eco_0 repaired: setup 55.7 ps, TNS 0 ps at SS; hold 10.1 ps, TNS 0 ps at FF; 0 setup and 0 hold endpoints; 0 slew and 0 cap pins
    [INFO FLW-0963] eco: 16 cells added or changed, 31 nets to route again
    [INFO FLW-0971] eco: 14 rule markers in 5 windows around the 32 nets routed, 4 nets to route again, 14 keep-outs
    [INFO FLW-0971] eco: 0 rule markers in 1 windows around the 3 nets routed, 0 nets to route again, 21 keep-outs
    [INFO FLW-0962] eco: 6_0_eco_1 has no miss, nothing written
    top-eco: 1 rounds routed in 54 min
    [INFO FLW-0971] eco: 0 rule markers in 5 windows around the 37 nets routed, 0 nets to route again, 0 keep-outs

3 Sign-off
==========

The sign-off runs of ``make signoff`` failed the tile on its design, gate,
power, drop and record checks. A sign-off bench may not override the
design's parameters, and the tile's bench drives it through the top RTL,
which now passes ``SEGMENTS`` to it::

    FAIL  design       13 of 14 items passed, 21 s
            fail bench/parameters: 1 overrides of the design's parameters: rtl/hpg_top.sv:368 hpg_tile #

The tile's bench now takes a copy of the top RTL without the override
(``make tile-bench-harness``), which at the top's default of 32 elaborates
to the same design, and the tile's sign-off was run again on the same
build. The top's run of ``make signoff`` then failed on levels, since it
read the tile's report while the tile ran again, and on record, where the
tiles' power was missing for the same reason and the excepted endpoints
had changed. The top was signed off again with ``--record``. Both the
tile's second run and the top's record run judged the sources, testbench
and configurations of commit 0e8e53f.

The verdicts are listed below. The top's run with ``--record`` (signoff
1.6d, 6 threads) writes its figures into ``runs/signoff.csv`` instead of
comparing them, so its record check is not applicable.

=============================  ===============  ============================================
Run                            Verdict          Checks
=============================  ===============  ============================================
hpg_tile, run again            SIGNOFF PASS     29 passed
hpg_top, ``--record``          SIGNOFF OPEN     28 passed, parasitics open (``tool:`` row)
=============================  ===============  ============================================

::

    SIGNOFF PASS hpg_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF OPEN hpg_top (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults, record

The parasitics check finds 891 of 13,143 loaded nets without parasitics at
SS, TT and FF, the same cascade and scan nets between abutted tiles as in
every earlier top run. ``make checks-abutment`` on the final database and
sign-off's SPEF reads::

    abutment_nets: 12252 nets in build/signoff/hpg_top/parasitics/SS.spef, 0 of them without wire
    abutment_nets: 891 nets of macro pins only without wire, 891 with touching pins, 0 apart, 0 other nets without wire

The main figures are listed below against release 1.2 (run
top_14_clean_eco_margin).

=======================================  ====================  ====================
Figure                                   Run top_14            Run top_17
=======================================  ====================  ====================
Setup slack at SS                        +56.0 ps              +48.8 ps
Hold slack at FF                         +10.1 ps              +9.8 ps
Worst slew at SS                         255.1 ps              252.5 ps
Synthesized own cells, registers         9,477, 1,733          9,624, 1,755
Placed own cells                         11,755                11,682
Power at TT, workload                    153.4 mW              153.2 mW
Static drop VDD / VSS                    0.587 / 0.632%        0.587 / 0.633%
Endpoints under exceptions               504                   344
Lines, branches covered                  863, 486 of all       879, 494 of all
General, control mutants caught          28 of 30, 20 of 20    28 of 30, 20 of 20
=======================================  ====================  ====================

The setup path is in the blend, ``u_blend.diff_tag[2]`` to
``u_blend.queue[87]``, and the hold path at FF runs from the
``refresh_trigger`` port, which the ECO stage read at +10.1 ps against the
flow's constraints. Fewer endpoints lie under exceptions because
``cfg_rst_n`` now reaches the register port through a register, so the
bounds on the reset ports no longer cover the port's flops.

4 Own checks
============

The own checks of ``make signoff`` passed, apart from ``checks-ir``, which
could not run while the tile's report was being written again, and the
top's hand-off, which stopped for the same reason. Both were run again
after the record run (section 5).

=======================  ============================================================
Check                    Figure
=======================  ============================================================
checks-reset-domains     each synchronized reset reaches one direct D pin a clock
checks-reset-*           no control output unknown after reset, RTL and netlist
checks-scan-tile, -top   8 chains and 2,123 flops; 10 chains and 27,227 flops
checks-chains-top        1,751 of 1,751 top scan flops on exactly one chain, chain 8
                         1,669 flops, chain 9 82 flops
checks-vt-*              SLVT 9.3% of the tile, 2.9% of the top's 11,682 own cells
checks-clock             tile insertion 129.1 ps, tile skew 40.0 ps, root to any flop
                         502.0 ps, skew 67.2 ps, neighbouring tiles 13.9 ps (SS)
checks-flat              flat setup +48.8 ps at SS, hold +9.4 ps at FF, every tile
                         port within 10 ps of flat timing, largest 9.0 ps
checks-cascade           worst hop 113.3 ps at SS and 61.2 ps at FF, scan inputs at
                         least 63.5 ps at FF
tile-clock               143.4 ps insertion, 40.0 ps skew at WC
tile-ir                  VDD 0.380%, VSS 0.413% at activity 0.01, limit 0.5%
top-clock                root to flop 503.0 ps (``clk``) and 401.6 ps (``cfg_clk``)
                         at SS, skew 78.0 ps, neighbours 13.9 ps
=======================  ============================================================

``make checks-ir`` then passed on the record run's report::

    VDD        0.199%     0.587%   0.786%  2.0%  pass
    VSS        0.177%     0.633%   0.809%  2.0%  pass

``make checks-faults`` ran on this build with the top's ``base_eco``
database. In its first run the cascade check passed its bad input: eight
buffers ahead of tile 5's clock pin left 2.7 ps of hold on the hop into the
tile at SS. The bad input now takes twelve buffers, and the run then gave::

    cascade  fails as it must
    checks-faults: 9 of 9 checks failed on their bad inputs

with the hop at -94.1 ps and the neighbouring clock pins 310.2 ps apart.

5 Hand-off
==========

``make signoff`` wrote the tile's hand-off. The top's hand-off stopped at
its first step, which holds the sign-off reports to the files that they
judged, because the tile's report was being written again. It was written
after the record run with ``make handoff-top HANDOFF_BUILD=``, and read
every view back::

    pass  lef readback: hpg_top.lef, supply ports on M9 equal to the straps (VDD 29, VSS 29), no other pin touches them, 58 under the M9 obstruction
    pass  model comparison: hpg_top_ss_late.lib and hpg_top_ss_early.lib, 30 figures, largest difference 8.69 ps, bound 10 ps, 2 not compared
    pass  model comparison: hpg_top_tt_late.lib and hpg_top_tt_early.lib, 30 figures, largest difference 4.77 ps, bound 10 ps, 2 not compared
    pass  model comparison: hpg_top_ff_late.lib and hpg_top_ff_early.lib, 30 figures, largest difference 2.66 ps, bound 10 ps, 2 not compared

The largest differences lie at ``reg_wdata[29]`` (setup, SS),
``reg_wdata[26]`` (setup, TT) and the latest insertion of ``cfg_clk`` on
its falling edge (FF), against 8.77, 4.80 and 2.66 ps for release 1.2.

6 Not run
=========

``signoff run --release`` was not run on this build. It would fail on the
parasitics row, as in every earlier top run. The checks of broken hand-off
views in the integration notes, section 9.4, were not repeated on the new
layout.
