=====================================================
Top run 16: revision 2 as an ECO on release 1.2
=====================================================

This run builds revision 2 (``SWEEPS`` at 0x007, ``ID`` 0x4850_4702) as an
ECO on the final top database of release 1.2, on this machine with an empty
``build/`` folder. The release was first rebuilt from commit 846dc7b, and
its sign-off runs, own checks and hand-offs were run again on that rebuild.
The revision 2 steps ran with the scripts of commit 947bdb6; the commits
between the two change only revision 2's own files. The ECO then copied the patch's cones into the
release's final top database, routed it, repaired it to the release's
margins and wrote its GDS, and revision 2 was signed off with its own
configuration, ``signoff/hpg_top_rev2.toml``.

.. image:: top_16_rev2_eco.png

The picture shows the final revision 2 database (variant ``rev2_all``) with
only the cells that the release's database lacks, over the macros: the 514
copied gates, the 17 new registers and the 24 buffers of the repair. The
coordinate SRAMs are green and the tile stack blue. The copied cones sit at
the south end of the control column, beside ``hpg_regs``, and in the channel
between the southern SRAMs; the repair buffers are spread along the column.
``top_16_rev2_eco_detail.png`` frames the copied gates and new registers.

1 Release rebuild
=================

``make rev2-release`` found no release database and ran the release's
rebuild (``make signoff-build``): the tile to GDS and its views, the top to
GDS on them and the top's post-route ECO stage. The steps that ``make
signoff`` runs after the rebuild were then run one by one on the same build:
``make handoff-tile HANDOFF_BUILD=``, the tile's and the top's sign-off runs
with the command lines of ``make signoff-levels``, ``make signoff-checks``
and ``make handoff-top HANDOFF_BUILD=``. ``make signoff`` as one target was
not run.

The ECO stage of the release printed the lines of run
top_15_clean_shared_scripts (17 hold and 8 slew buffers, 51 nets routed
again, hold at FF from +2.6 to +10.1 ps), and the extracted timing of the
stage gave setup +56.0 ps at SS and hold +10.1 ps at FF in both modes. The
verdicts are those of release 1.2::

    SIGNOFF PASS hpg_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF OPEN hpg_top (not signed off): 29 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults

The top's report gives setup +56.0 ps at SS, hold +10.1 ps at FF, 153.4 mW,
11,755 placed cells and 1,733 registers, as in run 15, and the parasitics
check finds the same 891 of 13,210 loaded nets without parasitics. Every
check of ``make signoff-checks`` passed with the figures of run 15 (for
example root to flop 500.5 ps at SS, skew 70.3 ps, neighbours 6.7 ps, SLVT
9.3% and 2.5%). The top's hand-off compared its models with flat timing
within 8.77 ps at SS, 4.80 ps at TT and 2.66 ps at FF, the figures of
release 1.2. No database was compared byte for byte with an earlier build,
since none was kept on this machine.

2 Patch and edit
================

``make rev2-synth`` synthesized the patched RTL with the release's scripts
(9,521 own cells, 1,750 registers). ``make rev2-cones`` compared it with
the release's netlist::

    registers: 1733 common, 17 new, 0 removed
    changed: 16, unchanged: 1717
    proof: 1729 data pins, 1725 proved equal by SAT sweeping, 4 left to z3: 0 equal, 4 differ, 0 undecided, 1.2 s

The 17 new registers are ``u_regs.sweeps[15:0]`` and ``u_regs.is_sweeps``,
and the 16 changed ones ``u_regs.access_rdata[15:0]``. ``make
rev2-patch-db`` edited the release's final database::

    [INFO FLW-0987] rev2 patch: chain 8 gains 17 flops after u_cascade_src.casc_in_data\[51\]$_DFFE_PP_: ...
    [INFO FLW-0988] rev2 patch: new cells within 15.3 um of their targets
    [INFO FLW-0984] rev2 patch: 453 kept nets with wires over new cells routed again
    [INFO FLW-0989] rev2 patch: 531 cells added (514 copied gates, 17 new registers), 304 cells removed, 1401 nets touched

The new registers hang on four leaves of the compute tree that serve
``hpg_regs`` flops, 14 of them on one leaf. ``make rev2-patch-check``
passed: 531 new cells, 304 start cells removed and none moved, chain 8 of
1,665 flops from ``scan_entry_8`` to ``scan_lockup_8``, no floating input.
``make rev2-frozen`` wrote the frozen table and goals again from this edit,
equal to the committed ``signoff/hpg_top_rev2_frozen.toml``.

The design has no spare cells, so this is an all-layer ECO: the 531 new
cells stand in free sites of the release's rows and need new base layers.
A metal-only ECO would need spare scan flops and gates, placed and tied off
in release 1.2 beside ``hpg_regs`` (the integration notes of release 1.3, section 11.2).

3 Route
=======

Both routes of the edit were run side by side, each on eight threads,
while the release's sign-off and checks shared the machine.

The route of the touched nets alone (``make rev2-eco``, variant ``rev2``)
holds every other net as fixed shapes, as the release's post-route stage
does. Its first route of the 1,401 nets took 17 minutes and left 3 markers
on one held net; the second, with that net released, left none. The rule
check after it found 135 markers, most of them corner spacing between the
new wires and held wires, which the router does not see, and sent 111 nets
to a third route behind 121 keep-outs. That route took 54 minutes and left
49 markers, 32 of them end-of-line keep-out and 12 shorts, most against the
keep-outs, with 9 held nets to release. The fourth route was stopped five
minutes in. The route of the touched nets was not brought to a clean
result in this run.

The route of all nets (``make rev2-eco-all``, variant ``rev2_all``) takes
up every signal wire of the edit and routes all 13,505 nets with nothing
held, so the router sees every wire. It was clean after five iterations in
43 minutes::

    [INFO FLW-0965] eco: 13505 nets to route, 0 held
    [INFO FLW-0966] eco: 0 markers, 0 held nets to release

Revision 2 is signed off on this route. Its wires differ from the
release's all over the die, while its cells, pins and clock tree follow
the frozen table (section 4).

The repair round that followed found the new count's upper bits late::

    [INFO FLW-0961] eco 6_0_eco_1 extracted: setup -50.8 ps, TNS -87 ps at SS; hold 5.7 ps, TNS 0 ps at FF; 3 setup and 0 hold endpoints; 0 slew and 0 cap pins

In a first trial of that round with the release's repair moves, setup
repair sized up a start cell, ``_14863_``, which legalization then moved by
7 um, and the frozen placement check of a sign-off run on that database
failed on it. A second trial, with a change to the repair session that was not
kept, marked every start cell dont_touch and stopped with RSZ-3006, since no buffer can be put before a dont_touch load pin. The
repair rounds of revision 2 (``make rev2-eco-rounds``) therefore run setup
repair with Vt swaps, pin swaps, buffers, clones and load splits only, and
without buffer removal or the last gasp. With these, the round added 24
buffers and changed no start cell's footprint or place::

    [INFO FLW-0961] eco 6_0_eco_1 repaired: setup 51.2 ps, TNS 0 ps at SS; hold 10.2 ps, TNS 0 ps at FF; 0 setup and 0 hold endpoints; 0 slew and 0 cap pins
    [INFO FLW-0963] eco: 24 cells added or changed, 51 nets to route again
    [INFO FLW-0961] eco 6_0_eco_2 extracted: setup 46.0 ps, TNS 0 ps at SS; hold 10.2 ps, TNS 0 ps at FF; 0 setup and 0 hold endpoints; 0 slew and 0 cap pins
    rev2-eco: 1 repair rounds routed in 21 min
    [INFO FLW-0971] eco: 0 rule markers in 6 windows around the 53 nets routed, 0 nets to route again, 0 keep-outs

The round's route took five routes and four rule checks (15, 3, 1 and 0
markers) for its 51 nets. The stage's extracted timing::

    mode   corner    setup       tns   ends     hold       tns   ends   slew    cap
    func   SS         46.0       0.0      0     28.2       0.0      0      0      0
    func   FF        202.2       0.0      0     10.2       0.0      0      0      0
    shift  SS        668.9       0.0      0     28.2       0.0      0      0      0
    shift  FF        781.2       0.0      0     10.2       0.0      0      0      0

The first run of ``make rev2-eco-all``, whose repair round moved
``_14863_``, gave its stage's last rule check the edit's whole net list,
which it had not set aside, and was stopped in that check. The check and
the extracted timing were run again on that database with the list set
aside, as commit 2402570 makes the target do, and the sign-off run that
found the moved cell judged it. ``make rev2-eco-rounds`` then ran the
repair rounds and everything after them again on the route of all nets as
it stood, first with the start cells dont_touch (stopped by RSZ-3006) and
then with the limited moves above. The database signed off below is the
last one.

4 Sign-off
==========

``make rev2-signoff`` ran ``signoff run signoff/hpg_top_rev2.toml`` on
variant ``rev2_all`` with ``--record``. It ends OPEN, on the parasitics
check alone, as the release does::

    SIGNOFF OPEN hpg_top_rev2 (not signed off): 29 passed; open: parasitics; not applicable: antenna, rebuilt, faults, record

The frozen check compares the final database with the release's final
database. Ports, pins, pin order, outline, placement and clock tree show
no change outside ``except``, and every ``except`` name matches a change::

    PASS  frozen       7 of 7 items passed, 86 s
            note: placement: frozen.except allows 304 changes
            note: clock_tree: frozen.except allows 17 changes

The goals on the frozen figures all passed (8 of 8, two of them the
release's outline and refresh goals):

=================  ========  ====================  ==========================================
Figure             Measured  Goal                  Source of the bound
=================  ========  ====================  ==========================================
cells_moved        0         at most 0             no start cell moves
cells_removed      304       at most 304           the swept gates of the edit
cells_added        555       at least 531          the 514 copied gates and 17 registers
registers          1,750     1,750                 the patched synthesis
repair_cells       24        at most 59            two hold cells for each of the 17 new scan
                                                   links and the release stage's 25 buffers
=================  ========  ====================  ==========================================

The command also counts one resized start cell, a Vt swap of repair, and
6,840 nets routed again. The parasitics check finds the same 891 nets
without parasitics, now of 13,461 loaded nets::

    OPEN  parasitics   0 of 3 items passed, 69 s
            fail SS: 891 of 13461 loaded nets have no or partial parasitics (unrouted or open?): casc_data\[100\], ... [open: tool: the revision 2 ECO keeps ...]

It stands as the ``tool:`` row ``hpg_top_rev2:parasitics`` of
``signoff/pending``, with the evidence of ``make checks-abutment`` on this
database::

    abutment_nets: 12570 nets in build/signoff/hpg_top_rev2/parasitics/SS.spef, 0 of them without wire
    abutment_nets: 891 nets of macro pins only without wire, 891 with touching pins, 0 apart, 0 other nets without wire

Coverage and mutants ran on the patched design: 100% of lines and
branches, 28 of 30 general mutants (the release's two survivors in
``hpg_blend.sv`` and ``hpg_tile_cascade.sv``) and 20 of 20 control
mutants. The bench took 105 s for its nine runs. The rule check ran on 242
of the die's 1,210 windows, as the command draws them. The record check
wrote 17 figures of this configuration to ``runs/signoff.csv`` for the
first time and compared none.

5 Before and after
==================

Timing figures are those of the sign-off runs, in the functional mode,
which binds; the shift mode's are given where asked. Release 1.2 is the
rebuild of section 1.

=====================================  ==================  ==================
Figure                                 Release 1.2         Revision 2
=====================================  ==================  ==================
Cells added                            n/a                 555 (514 copied,
                                                           17 registers,
                                                           24 repair buffers)
Cells removed                          n/a                 304
Start cells resized / moved            n/a                 1 Vt swap / 0
Nets routed again                      n/a                 13,505 in the edit's
                                                           route, 53 in repair
                                                           (6,840 by sign-off's
                                                           count)
Setup WNS at SS, func / shift          +56.0 / +672.7 ps   +46.0 / +668.9 ps
Hold WNS at FF, func / shift           +10.1 / +10.1 ps    +10.2 / +10.2 ps
Hold WNS at SS                         +29.9 ps            +28.2 ps
Worst slew at SS                       255.1 ps of 320     252.1 ps of 320
Static drop VDD / VSS, top             0.587 / 0.632%      0.587 / 0.633%
Drop with the tile added, VDD / VSS    0.786 / 0.809%      0.786 / 0.809%
Power at TT, workload                  153.43 mW           153.46 mW
SLVT share of the top's own cells      2.5% of 11,755      2.7% of 12,006
Placed own cells / registers           11,755 / 1,733      12,006 / 1,750
Cell area of the top's own cells       1,744.8 um2         1,770.2 um2
Utilization                            69.79%              69.81%
Wire length / vias                     223,760 um /        228,330 um /
                                       124,559             129,909
Clock skew at the flops (sign-off)     50.5 ps             52.8 ps
=====================================  ==================  ==================

The new count's upper bits set the setup WNS at SS: the incrementer
reaches ``sweeps[15]`` through the copied cone, placed up to 15.3 um from
its targets, and repair left it at +46.0 ps.

6 Own checks
============

``make rev2-checks`` ran the release's checks on the revision 2 database,
its patched synthesized netlist, the patched design and the patched copy of
the reset bench, in ``build/checks_rev2``. It ran in two parts: the checks
that need no sign-off report while sign-off ran, then ``checks-ir`` and
``checks-abutment`` (``REV2_OWN_CHECKS``) on its report. Every check
passed.

=======================  ============================================================
Check                    Figure
=======================  ============================================================
checks-reset-rtl,        no control output unknown after reset, 490 samples each,
-netlist                 with the bench copy that requires 0x4850_4702
checks-scan-tile, -top   8 chains and 2,123 flops; 10 chains and 27,222 flops,
                         chain 8 of 1,665 flops and 1 lockup latch
checks-chains-top        1,746 of 1,746 top scan flops on exactly one chain
checks-vt-top            SLVT 2.7% of 12,006 cells, limit 28%
checks-flat              every tile port within 10 ps of flat timing, largest 9.0 ps;
                         flat setup +46.0 ps at SS, hold +10.2 ps at FF
checks-clock             root to flop 496.2 ps, skew 52.8 ps at SS (flat); 334.2 ps,
                         40.4 ps at FF; neighbours 6.7 ps
checks-cascade           pass, every hop and scan input as in the release
checks-ir                VDD 0.199% + 0.587% = 0.786%, VSS 0.177% + 0.633% = 0.809%
checks-abutment          891 nets, each between touching tile pins, none in the SPEF
tile-clock, tile-ir      the release's tile: 143.4 ps, 40.0 ps; 0.380%, 0.413%
top-clock                root to flop 497.5 ps (``clk``) and 404.5 ps (``cfg_clk``)
                         at SS, skew 70.6 ps, neighbours 6.7 ps
=======================  ============================================================

``make rev2-model-test`` (35 self-tests), ``make rev2-bench`` (nine runs,
65 s), ``make rev2-reset-rtl`` and ``make rev2-reset-fault`` (the patched
reset bench fails on the release RTL, as it must) passed on this machine,
and so did ``make ci-rev2-function``, the CI group of revision 2.

7 Hand-off
==========

``make rev2-handoff`` wrote the top's hand-off of revision 2 into
``build/handoff/rev2`` with the release's scripts: GDS, netlist, SPEF and
SDC, the abstract LEF, the late and early Liberty models at SS, TT and FF,
the timing reports of each mode and corner, flat timing with the tile
models (``timing/tile_ports.txt``) and the drop report. The models lay
within 10 ps of flat timing::

    pass  model comparison: hpg_top_ss_late.lib and hpg_top_ss_early.lib, 30 figures, largest difference 8.78 ps, bound 10 ps, 2 not compared
    pass  model comparison: hpg_top_tt_late.lib and hpg_top_tt_early.lib, 30 figures, largest difference 4.80 ps, bound 10 ps, 2 not compared
    pass  model comparison: hpg_top_ff_late.lib and hpg_top_ff_early.lib, 30 figures, largest difference 2.65 ps, bound 10 ps, 2 not compared

against 8.77, 4.80 and 2.66 ps for release 1.2 on the rebuild of section 1.
The tile's hand-off is release 1.2's. The LEF and Liberty readbacks passed
(190 ports as in the netlist, the supplies on their M9 straps), flat timing
with the tile models passed with every tile port within 10 ps (largest
9.0 ps), and the drop report gives 0.786% on ``VDD`` and 0.809% on ``VSS``
with the tile added. ``make rev2-handoff`` exited with 0.

8 Not run and open
==================

* ``make rev2`` and ``make signoff`` were not run as single targets; their
  steps were run one by one (sections 1 and 3).
* The route of the touched nets alone (``make rev2-eco``) still had 49
  router markers after three routes and 87 minutes, and was stopped in its
  fourth. Revision 2 is signed off on the route of all nets, which routes
  more than the nets whose pins changed: every wire of the die is new.
* ``signoff run --release`` was not run for revision 2. It would fail on
  the open parasitics row, as the release's does.
* ``make checks-faults`` was not run on this build. The checks that
  ``make rev2-checks`` runs are the release's, which ``make checks-faults``
  saw fail on their bad inputs (8 of 8) on a development build of release
  1.2's databases (the release notes, section 3.4).
* The copied cones hold 514 gates, where a hand-made change would reuse the
  release's read multiplexer and need about 70. ``make rev2-cones`` copies
  the whole fan-in cone of each changed register from the patched netlist,
  and matches no equivalent logic already in the database.
* The equality of the 1,717 unchanged registers rests on SAT sweeping in
  ABC for 1,725 of the 1,729 data pins compared, and on z3 for the rest.
* Fourteen of the 17 new registers hang on one leaf of the compute tree;
  the clocks check passed on it (section 4).
* The four hand-built wrong counters of the Starogard-HPG verification
  report, section 8, were built on scratch copies that are not kept.
