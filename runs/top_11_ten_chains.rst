=====================================================
Top run 11: ten scan chains on the 2.57:1 outline
=====================================================

This run took the top from synthesis to GDS on the outline of run
top_10_outline, with ten scan chains and one ``rst_n`` register a tile, as
variant ``r10`` (``make top-synth ... top-gds TOP_VARIANT=r10
TOP_THREADS=8``). Synthesis and placement come from the trial variant
``i10`` of the same commit. The clock tree and everything after it were
built again after the scan hold fix below. The tile views are those of run
tile_10_cut_keepout, and the whole sign-off run of both levels was made with
``--record`` for the top. The tile's run is its sign-off run of
tile_10_cut_keepout.

.. image:: top_11_ten_chains.png

The picture shows the final database. The SRAM columns lie west of the tile
stack, the curve SRAM and the control region under them, and the north band
above tile 11 holds only the pin buffers and two registers.

1 Cause
=======

Run 09 ended OPEN on five checks. Slack and slew missed after detailed
routing, because the flow repairs nothing after it:

* setup -34.6 ps at SS on 40 endpoints, from ``u_sequencer.slot_addr``
  through the load enables of the SRAM write data row copies, a path that
  met with +11.9 ps at global route;
* hold -19.9 ps at FF from ``scan_in[8]`` to an SI pin;
* 6 pins over the 320 ps slew limit, on feed-channel nets of 170 um driven
  by one BUFx3.

Three further items were not layout misses. The ``startup`` run failed on
the final netlist. The model comparison differed by up to 64.6 ps. The two
``tool:`` rows for equiv and rtl came from tile 0's scan inputs, which the
old chain order rewired.

The ``startup`` run raises ``scan_en`` and ``test_mode`` with both clocks
running while the testbench's register-port monitor stays on. In the final
netlist every top flop is a scan flop on a chain, so ``reg_ack`` and
``reg_rdata`` shifted chain data::

    [317.500 ns] error: reg_ack rose without reg_req
    [337.500 ns] error: reg_rdata is ffffffff while reg_ack is low

The first differing register was ``u_regport.reg_ack``, which took its SI
(the QN of ``u_regport.cross_write``) at the first ``cfg_clk`` edge after
``scan_en`` rose. The synthesized netlist has no top chains, so it passed.
The clock tree played no part, since the command's simulation reduces every
clock buffer to an alias.

2 Fix
=====

* Testbench: the monitor skips ``cfg_clk`` edges taken in shift mode, and
  the interface specification states that the port rules hold only in func
  mode.
* Placement repair breaks every net longer than 120 um
  (``flow/top/post_resize.tcl``), and setup is repaired to a 50 ps margin.
* Ten scan chains: chains 0 to 7 run port to port through the tiles,
  chain 8 holds the top's ``clk`` flops and chain 9 its ``cfg_clk`` flops.
  ``flow/top/scan_hold.tcl`` puts 36 ``HB2xp67`` delay cells on the ten scan
  inputs after the tree, until the flow reads 65 ps of hold at both corners.
* One ``rst_n`` register beside each tile.
* Outline of 210.816 x 542.16 um (run top_10_outline).

The first build of this commit (variant ``i10``) failed sign-off's grid and
IR checks, because ``insert_buffer`` left the scan hold cells' supply pins
open::

    FAIL  grid  fail pins: 72 supply pins are on no net of their kind
    ERROR ir    the current of scan_hold_0_1_6500, ... cannot be counted

``scan_hold.tcl`` now runs ``global_connect`` and a new parasitics estimate
after the cells are placed. Without the new estimate, repair stopped with
EST-0104. The tree, routing and GDS were then built again as ``r10``. Every
other check of ``i10`` gave the same figures as ``r10``.

3 Result
========

The table compares the two record runs.

=====================================  ===============  ===============
Figure                                 Run 09           Run 11
=====================================  ===============  ===============
Die                                    210.8 x 604.8    210.8 x 542.16
Die area                               127,502 um2      114,296 um2
Setup WNS at SS, global route (flow)   +11.9 ps         +47.0 ps
Setup WNS at SS, sign-off              -34.6 ps         +54.8 ps
Hold WNS at SS / FF, sign-off          -16.5 / -19.9    +28.3 / +4.3 ps
Pins over the slew limit at SS         6                0 (worst 288.5 ps)
Clock pin slew at TT                   31 ps            44.4 ps
Root to any flop, SS / FF (flat)       501 / 343 ps     496.0 / 334.0 ps
Skew across the hierarchy, SS / FF     69 / 46 ps       53.1 / 40.1 ps
Neighbouring tile clock pins, SS       10.6 ps          6.6 ps
Static drop VDD / VSS, sign-off        0.55 / 0.60%     0.587 / 0.632%
Power at TT                            153.5 mW         153.4 mW
Own cells placed                       11,378           11,731
SLVT share of own cells                2.3%             2.7%
Tile ports over 10 ps, model to flat   4,003 (SS)       0
=====================================  ===============  ===============

Detailed routing ended with no marker in 23 minutes at 8 threads, and the
flow's final report reads +54.8 ps of setup, as sign-off does. The narrowest
margin is hold at FF into the curve SRAM's write data (+4.3 ps at
``u_curve_ram.u_sram/wd_in[45]``). That path ends on an SRAM with a typical
view only, so the figure is an estimate. The whole sign-off run ended::

    SIGNOFF OPEN hpg_top (not signed off): 28 passed; open: parasitics;
      not applicable: frozen, antenna, rebuilt, faults, record

The table lists the verdicts.

=============================  ========  ============================================
Check                          Verdict   Figure
=============================  ========  ============================================
lock, design, size, structure  pass
bench, coverage, mutants       pass      100% lines and branches, 28/30 and 20/20
gatesim                        pass      every run on both netlists
equiv, rtl                     pass      2,235 of 2,235 macro inputs proved
placement, macros, grid        pass      69.8% utilization
routing, drc, lvs              pass      0 markers
power, ir                      pass      153.4 mW at TT, drop 0.632%
clocks, corners, crossings     pass
slack, electrical              pass      +54.8 ps setup, +4.3 ps hold
sdc, constrained, exceptions   pass
levels, goals                  pass      tile run tile_10_cut_keepout, 114,296 um2
parasitics                     open      891 nets, ``tool:`` row
=============================  ========  ============================================

The parasitics check finds 891 of 13,186 loaded nets without parasitics,
every one of them a cascade or scan net between abutted tiles.
``make checks-abutment`` on this database read::

    abutment_nets: 12295 nets in build/signoff/hpg_top/parasitics/SS.spef, 0 of them without wire
    abutment_nets: 891 nets of macro pins only without wire, 891 with touching pins, 0 apart, 0 other nets without wire

Each of these nets joins two tile pins whose shapes touch, carries no wire
in the routed database, and is absent from the command's own extraction.
There is no wire to extract, so the row stays as a ``tool:`` row. Flat timing
(``make checks-flat``), which times these nets with the tiles' pin loads and
wire capacitance, stands in. The same script fails on the placed database,
where 11,351 nets of macro pins have no wire and their pins lie apart.

The project's own checks all passed on this run and on tile run 10.

=======================  ============================================================
Check                    Figure
=======================  ============================================================
checks-reset-*           no control output unknown after reset, RTL and netlists
checks-scan-top          10 chains, 27,205 flops shifted
checks-chains-top        1,729 of 1,729 top scan flops on exactly one chain
checks-vt-*              SLVT 9.3% of the tile, 2.7% of the top's own cells
checks-clock             root to flop 496.0 / 334.0 ps, skew 53.1 / 40.1 ps (SS / FF)
checks-flat              worst flat slack +54.8 ps setup (SS), +4.3 ps hold (FF);
                         every tile port within 10 ps of flat, largest 9.0 ps (SS hold)
checks-cascade           worst cascade hop 56.2 ps of hold at FF (tile 11 to the top),
                         87.7 ps between tiles; scan inputs 63.1 to 81.0 ps at FF
checks-ir                VDD 0.786%, VSS 0.809% with the tile's share, limit 2%
=======================  ============================================================

4 Not run
=========

The post-route ECO stage was not run, since nothing failed after routing.
``make signoff`` was not run from a clean checkout. This run reused the
synthesis and placement of ``i10`` and the tile run's database.
