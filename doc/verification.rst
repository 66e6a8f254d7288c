=====================================
Starogard-HPG project checks
=====================================

1 Design
========

Starogard-HPG is hardened as one tile placed twelve times under a top. The
sign-off command judges each level on its own and times the top with the
tile's Liberty models. What it does not measure is covered by the project
checks below, each a short script with a make target in ``mk/checks.mk``.
``make checks`` runs them all and prints one line a check, and
``make checks-faults`` runs each once on a deliberately bad input.

A check passes only when it has run to the end. A missing input, tool or
report section, a crash or a time-out fails it with the words
``cannot run`` and exit status 2, while a missed limit gives exit status 1.

2 Checks
========

The checks and the limits that they hold are listed below.

=========================  ====================================  ==========================================
Target                     Check                                 Pass rule
=========================  ====================================  ==========================================
``checks-reset-domains``   fan-out of each synchronized reset    each reaches only asynchronous reset pins
                           in the top RTL                        and, with no logic between, the D pin of
                                                                 one flop a clock
``checks-reset-rtl``       four-state reset of the top RTL       no control output unknown after reset
``checks-reset-netlist``   the same on the synthesized top and   as above
                           tile netlists
``checks-scan-tile``       shift through the tile's 8 chains     every chain traced, every scan flop on a
                                                                 chain, the pattern out after the chain
                                                                 length with its polarity
``checks-scan-top``        shift through the top's 10 chains,    as above, no flop of the top itself on
                           tiles included                        chains 0 to 7, and no flop without scan
                                                                 except those with an asynchronous reset
``checks-chains-top``      arrangement of the top's chains in    chains 0 to 7 through tiles 0 to 11
                           its database                          alone, chain 8 the ``clk`` and chain 9
                                                                 the ``cfg_clk`` flops, each ending in a
                                                                 lockup latch on its clock, no chain
                                                                 ending on a synchronizer's first stage,
                                                                 every scan flop on exactly one chain
``checks-vt-tile``,        SLVT share of each level              at most 28% of the level's own cells
``checks-vt-top``
``checks-clock``           clock tree across the hierarchy, at   tile insertion 350 ps, tile skew 80 ps,
                           SS and FF, flat                       root to any flop 595 ps, skew 100 ps,
                                                                 neighbouring tile clock pins 20 ps
``checks-flat``            flat timing, and the tile models      flat setup and hold slack not negative in
                           against flat timing                   both modes, model slack within 10 ps of
                                                                 flat slack at every tile port
``checks-cascade``         flat hold across the cascade hops     hold not negative at any hop, and at
                           and at the scan inputs, SS and FF     least 25 ps from each ``scan_in`` port
                                                                 in both modes
``checks-ir``              static IR drop of both levels added   at most 2% per rail
``checks-abutment``        straps of the nets between abutted    every net of two tile pins strapped on
                           tiles, in the top's database and      its pins' layer inside the two touching
                           its final SPEF                        pin shapes, and in the SPEF with both
                                                                 pins; no other net without a wire
=========================  ====================================  ==========================================

3 Method
========

3.1 Reset
---------

``tests/cases/checks/reset_tb.sv`` drives the top in Icarus (``iverilog -g2012``) from
time zero with both resets asserted and every register unknown. From 30 ns,
after the third ``cfg_clk`` edge, it samples the outputs on every falling edge
of either clock: ``reg_ack`` and ``drive_valid`` must be known, and
``reg_rdata`` and each ``drive_code`` field must be known while its valid is
low. Both resets are released at 100 ns, after more than 64 ``clk`` and five
``cfg_clk`` cycles. The testbench then reads ``ID``, writes ``ELEMENTS`` to 4
and triggers one refresh, which must give four codes on every tile. Data
with a high valid may be unknown, because the SRAMs start unknown and give
unknown read data after a cycle with ``ce`` low.

The kit cells come from ``scripts/sim_models.py``, which writes run-time
copies of the kit's RVT models under the LVT and SLVT names too, delays flop
and latch outputs by 10 ps so that a register behind a few clock buffers does
not take its neighbour's new value, and makes the fakeram write a word
plainly. Icarus cannot assign a whole unpacked array, so the RTL copy of the
sequencer assigns ``row_data`` row by row.

3.2 Scan shift
--------------

``scripts/scan_chains.py`` parses the structural netlist written from the
database and traces each chain from ``scan_in[k]`` through buffers,
inverters, scan flops (``SI`` to ``QN``), lockup latches and tile instances
to ``scan_out[k]``. Each ``SDFH`` stage inverts, so the trace gives the length
and polarity of every chain. A fork, a dead end or a loop fails the trace.
The testbench (``tests/cases/checks/scan_tile_tb.sv`` or ``scan_top_tb.sv``) holds
``scan_en`` high, and ``test_mode`` high at the top, and shifts random bits
into every chain for the longest chain plus 100 cycles, sampling the outputs
while ``clk`` is low and the lockup latches are open. The bit presented in
cycle ``j`` must appear in cycle ``j`` plus the chain length, inverted for an
odd number of inverting stages. At the top, chains 0 to 7 must hold no flop
of the top itself (``--port-to-port 8``).

``scripts/check_floorplan.py --chains-only`` follows the chains in the
database itself, through buffers, hold cells, scan flops, lockup latches and
the tile macros, and holds them to the arrangement of the specification,
section 5.6. In the tile the same part of the script holds each of the eight
chains to a lockup latch on ``clk`` and the chains to within one flop of each
other.

3.3 SLVT share
--------------

``flow/scripts/vt_share.py`` counts the cells of a database by the flavour in
their names, without fill, decap, tap cells and macros, so at the top it
counts the top's own cells.

3.4 Clock and flat timing
-------------------------

``scripts/hier_timing.tcl`` runs one OpenSTA session a corner and mode. The
model view reads the top netlist, the top SPEF and the tile Liberty model of
the corner. The flat view reads both netlists, the top SPEF and the tile SPEF
once for each instance (``read_spef -path``). Both read the top's SDC. The
flat view takes the port budgets from the registers that the model view chose
as nearest the mean clock arrival, so both time the top's ports against the
same edges. Each session writes its worst slack, the setup and hold slack at
every tile port and, with derates set to 1, the clock arrival at every flop
and at each tile clock pin. The flat sessions of both modes also write the
worst hold path from each ``scan_in`` port, which ends inside tile 0 for
chains 0 to 7 and at the first top flop for chains 8 and 9, and
``scripts/cascade_hold.py`` holds each to 25 ps beside the cascade hops.

In the model view a tile port is a leaf pin of the macro. In the flat view
its slack is that of the leaf pins on the tile's side of the port: the loads
of an input and the driver of an output. ``scripts/model_compare.py`` compares
the two views port by port, for setup and hold, in both modes at SS, TT and
FF, and fails where they differ by more than 10 ps. It prints the range of the
difference for each group of ports, with a positive difference where the
model is optimistic.

Both views apply the top SDC's 5% OCV as sign-off does, to the top's cells
and nets and to the model's clock-to-output arcs. The model's setup and hold
tables already hold the tile's own paths with the same derates, so a port
path carries each derate once in either view. The port slacks are read with
clock reconvergence pessimism removal off in both views, because the timer
keeps one required time at a pin for paths whose common clock differs. At
``casc_in_valid``, where the cascade path joins paths launched inside the
tile, the flat pin slack of run 09 read 13 to 32 ps above the slack of its
own worst path. The common clock of a port path lies in the top's tree, so
the removal is the same in both views. The worst slack of each session keeps
the removal.

The 891 nets between abutted tiles carry a strap each at the top (Starogard-HPG
integration notes, section 11.4), so the top's SPEF gives them and the timer
joins them to the tiles' own parasitics. In run top_18_abutment_straps the
flat sessions found no driver with partial parasitics. Without the straps,
as up to run top_17_rtl_mends, the timer dropped the tiles' own parasitics
on these nets (891 drivers with partial parasitics), and the flat view then
sets the wire capacitance of both tiles' nets, from the tile SPEF, as the
load of the driving tile's net, leaving out their resistance. That step is
kept and restores nothing on a strapped top. The views are written
without case analysis, so in ``shift`` mode the model keeps the checks of
``elem_x``, ``elem_y`` and ``elem_r`` that scan enable turns off inside the
tile. Such checks are counted and printed, not compared, because they can
only make the model pessimistic. A check that only the flat view times fails.

``scripts/hier_clock.py`` measures the tile insertion from the tile's clock
entry, the skew over every flop of each tile
and of the whole design, and the difference between the clock pins of
neighbouring tiles. Flops on the tile's early cascade branches count like
every other flop, and the spread without them is printed beside.

3.5 IR drop
-----------

``scripts/ir_budget.py`` reads ``ir_drop_pct`` from the sign-off report of
each level and adds the figures per rail. Where a report gives only the worst
rail, that figure stands for every rail, which can only overstate the sum.

4 Bad inputs
============

Each check is run on the bad input below by ``make checks-faults``, which
passes only when every check reports a miss.

=========  ==================================================================  ======================================
Check      Bad input                                                           Expected result
=========  ==================================================================  ======================================
Domains    a copy of ``rtl/hpg_top.sv`` whose register port takes the          the port's flops reached through logic,
           synchronizer's output again                                         ``cross_req`` among them
Reset      ``tests/cases/checks/reset_fault.patch`` removes the reset of the   ``drive_valid`` unknown after reset
           sequencer's ``slot_sweep``, the valid bit of the sweep slot, in a
           copy of the RTL
Scan       ``tests/cases/checks/break_scan_link.py`` ties the scan input of    chain traced to a dead end, output
           the 1,001st scan flop of the tile netlist to its own output         follows no delay
Chains     ``tests/cases/checks/break_chain.py`` moves ``scan_in[0]`` of tile  chain 0 ends before tile 0,
           0 from its port to the lockup latch of chain 8 in a copy of the     chain 8 forks
           top database
SLVT       ``tests/cases/checks/slvt_swap.py`` swaps every logic cell of the   share over 28%
           tile database for its SLVT twin
Clock      ``tests/cases/checks/delay_tile_clock.py`` puts twelve ``BUFx2``    neighbouring tile clock pins over 20
           between the top's tree and the clock pin of tile 5                  ps
Cascade    the flat session of the clock fault                                 hold below 0 ps on the hop from tile
                                                                               4 to tile 5
Flat       ``tests/cases/checks/shift_model_arc.py`` makes the setup tables    model setup slack of ``elem_y[0]``
           of ``elem_y[0]`` in the SS tile view 50 ps slower                   about 50 ps below flat slack
IR         ``tests/cases/checks/ir_over`` holds reports with 0.62% in the      2.07% against 2%
           tile and 1.45% in the top
Abutment   ``tests/cases/checks/shift_strap.tcl`` moves the strap of           the strap outside its pins
           ``casc_data[100]`` by one M5 pitch in a copy of the top database
=========  ==================================================================  ======================================

5 Inputs
========

Every input is a make variable, listed below with its default.

=========================  ===================================================
Variable                   Default
=========================  ===================================================
``CHECK_TILE_RESULTS``     ``build/tile/results/asap7/hpg_tile/base``
``CHECK_TOP_RESULTS``      ``build/top/results/asap7/hpg_top/base``
``CHECK_TILE_SYNTH``       ``1_2_yosys.v`` in ``CHECK_TILE_RESULTS``
``CHECK_TOP_SYNTH``        ``1_2_yosys.v`` in ``CHECK_TOP_RESULTS``
``CHECK_TILE_ODB``         ``6_final.odb`` in ``CHECK_TILE_RESULTS``
``CHECK_TOP_ODB``          ``6_final.odb`` in ``CHECK_TOP_RESULTS``
``CHECK_TILE_NETLIST``     ``6_final.v`` in ``CHECK_TILE_RESULTS``
``CHECK_TILE_SPEF``        ``6_final.spef`` in ``CHECK_TILE_RESULTS``
``CHECK_TOP_NETLIST``      ``6_final.v`` in ``CHECK_TOP_RESULTS``
``CHECK_TOP_SPEF``         ``6_final.spef`` in ``CHECK_TOP_RESULTS``
``CHECK_TILE_LIBS``        the tile views the top uses (``hpg_tile_ss.lib`` and so on)
``CHECK_TILE_REPORT``      ``build/signoff/hpg_tile/report.json``
``CHECK_TOP_REPORT``       ``build/signoff/hpg_top/report.json``
``CHECK_CORNERS``          ``SS FF`` (clock and cascade checks)
``CHECK_MODEL_CORNERS``    ``SS TT FF`` (flat timing and model comparison)
``CHECK_SDC_DIR``          ``constraints``, the folder of the top's SDC files
=========================  ===================================================

``make signoff`` sets ``CHECK_TOP_RESULTS`` to the variant that sign-off
judges, which is the result of the post-route ECO stage (``base_eco``).

6 Results
=========

The results on top run top_18_abutment_straps are listed below. That run
laid the straps on the routed ECO database of run top_17_rtl_mends, whose
rebuild of the tile gives the views of tile run tile_10_cut_keepout. They
come from ``make signoff-checks`` on the tile's ``base`` and the top's
``base_eco`` databases, the tile views of the same build and the sign-off
reports of both levels.

=========================  ==========================================  ===============================================
Check                      Run on                                      Result
=========================  ==========================================  ===============================================
Reset domains              ``designs/hpg_top.json``                    pass, each synchronized reset reaches one
                                                                       flop a clock, with no logic between
Reset, RTL                 ``designs/hpg_top.json``                    pass, no control output unknown
Reset, netlist             ``1_2_yosys.v`` of top and tile             pass, no control output unknown
Scan, tile                 ``6_final.odb`` of the tile                 pass, 8 chains, 2,123 flops
Scan, top                  ``6_final.odb`` of top and tile             pass, 10 chains, 27,227 flops, chains 0 to 7
                                                                       port to port through tiles 0 to 11
Chains, top                ``6_final.odb`` of the top                  pass, 1,751 of 1,751 top scan flops on
                                                                       exactly one chain
SLVT, tile                 ``6_final.odb`` of the tile                 pass, 9.3% of 12,453 cells
SLVT, top                  ``6_final.odb`` of the top                  pass, 2.9% of 11,682 cells
Clock                      flat sessions at SS and FF                  pass, root to flop 502.0 ps (SS), skew
                                                                       across the hierarchy 67.2 ps (SS) and
                                                                       44.2 ps (FF), tile skew 40.0 ps,
                                                                       neighbouring pins 13.9 ps
Cascade hold               flat sessions, both modes                   pass at every hop, worst 61.2 ps at FF
                                                                       (tile 11 back to the top), 83.5 ps
                                                                       between tiles; scan inputs 63.5 ps at
                                                                       FF at worst
Flat                       flat and model sessions, both modes, SS,    pass, worst flat slack +48.8 ps setup at SS
                           TT and FF                                   and +9.4 ps hold at FF; every tile port
                                                                       within 10 ps of the model view, largest
                                                                       9.0 ps (hold at SS)
IR                         sign-off reports of both levels             pass, VDD 0.786% and VSS 0.809% summed
Abutment                   ``6_final.odb`` and ``6_final.spef`` of     pass, 891 nets of two tile pins, each
                           the top                                     strapped inside its touching pins and
                                                                       in the SPEF with both pins
=========================  ==========================================  ===============================================

The causes of the differences with the views of run 09, and the figures of
each group of ports before and after, are in the run record "Top run 09:
tile timing views against flat timing". With one ``rst_n`` register a tile
the reset pins no longer stand out.

On the bad inputs of ``make checks-faults`` every check fails as it must on
the build of run top_18_abutment_straps (10 of 10): the reset-domain check
at the register port, the clock check at the late tile's pin, the cascade
check at the hop into that tile (-93.9 ps), the model comparison at
``elem_y[0]`` of every tile, the abutment check at a strap moved by one M5
pitch, and the reset, scan, chains, SLVT and IR checks. The late tile
takes twelve buffers ahead of its clock pin: with the eight of earlier runs
the hop kept 2.7 ps of hold on this layout, and the cascade check passed the
bad input in the first ``make checks-faults`` of the run.

7 Testbench, coverage and mutants
=================================

The self-checking testbench (``tb/hpg_top_tb.sv``) is written from the
specification and compares every drive code of every tile with cases that
the reference model generates. Its eleven runs are listed below with their
times in the sign-off bench checks of the tile (the first seven runs) and
of the top in run top_17_rtl_mends. The times vary with the load on the
machine.

=============  ======  ======  ==========================================================
Run            Tile s  Top s   Checks
=============  ======  ======  ==========================================================
smoke          0.7     0.7     short refreshes, a commit and an update, STATUS
workload       48.3    50.9    every coordinate word loaded at speed, back-to-back full
                               refreshes with a commit and an update between them,
                               ``FIGURE refresh_cycles``
resets         2.2     2.2     both resets at minimum length from a random start, each
                               alone in mid-traffic and swept across a transfer, first
                               access after each
races          1.4     1.5     a commit and an update at every cycle offset around a
                               trigger
banks          0.9     1.3     held updates, a second trigger one edge either side of
                               the SWAP of a held update, commits and updates under
                               full-rate triggers, the saturated residual case
startup        0.7     0.7     triggers in the first cycles after reset, one- and
                               two-element refreshes, changes under full-rate short
                               refreshes
access         0.8     0.8     register map, every bit of one coordinate and one curve
                               word, accesses under back-to-back refreshes
sweeps                 1.3     ``SWEEPS`` after reset and single refreshes, a held
                               trigger and overruns, writes, a read in the cycle of a
                               sweep start, either reset in mid-count
sweep_wrap             3.9     65,536 one-element sweeps, read at 0xFFFF, 0 and 1
segments               0.1     segment and fraction at depths where 16 and 32 segments
                               differ
armed                  1.0     ``ARMED`` and a waiting update under triggers 2 to 8
                               cycles apart, an update from idle and a commit among them
=============  ======  ======  ==========================================================

``make bench16`` runs all eleven at 16 segments, with cases that the
reference model writes for 16 into the build folder.

The workload is also the power workload of both levels, and sign-off reads the
period of ``clk`` over the run, not only in the power window. The run
therefore keeps ``clk`` at 889 ps from reset to the end, and fails if the mean
period over the run is more than 1% longer. The power window lies between
``FIGURE active_start_ns`` and ``FIGURE active_end_ns`` and holds the two
refreshes, 3,654 ns in all. Loading the 24,576 coordinates through the
register port takes 2.27 ms of simulated time before the window, about 2.55
million ``clk`` cycles. This load is most of the run time, and on the tile's
final netlist one run of the workload took 13 to 14 minutes in run
top_14_clean_eco_margin. The sign-off command notes that the runs take more
than its 40 s aim (64 s at the top in run top_17_rtl_mends), which slows its
gate-level and mutant checks. The other runs load registers with ``clk`` at the
10 ns period of ``cfg_clk``, since every clock edge costs about the same in
simulation whatever the design does.

Both levels reach 100% of lines and branches (879 lines and 494 branches at
the top). At the tile all 30 general and 20 control mutants are caught. At
the top 28 of 30 general and 20 of 20 control mutants are caught (sign-off
runs of top_17_rtl_mends, with the held update probes in ``banks``). Two top mutants survive,
``hpg_blend.sv:164`` and ``hpg_tile_cascade.sv:89``, and both are equivalent
to the design, as shown below after ``hpg_blend.sv:125``, which only the held
update probes catch.

``hpg_blend.sv:125`` (``read_upper`` stuck at 0 in ``blend_read``) is caught
only by the held update probes. With it the four-pair read-ahead limit also
holds back the upper read of the fourth pair, so an update that waits for an
armed exchange holds three and a half pairs and sends its SWAP one cycle
later, with the same messages. The read-ahead and the cycles of a held update
are given in the specification, sections 5.5 and 6, and the reference model
gives the edges (``held_update_race``), which ``tests/cases/manifest.hex``
carries to the testbench. The ``banks`` run releases a held update with one
trigger and samples a second trigger 392 and then 393 edges later. The first
must give the old curves with its first code at edge 405, the second the new
curves at edge 435, after the FENCE. With the mutant the second probe gives
the old curves at edge 406, and the run fails.

``hpg_blend.sv:164`` (``issuing`` stuck at 0 in ``active``) is equivalent.
``active`` is read only by ``hpg_regs``, as ``update_busy``, which withholds
writes and is read in ``STATUS``. Both uses act only through an access that
is performed. The mutant differs from the design only in a cycle in which
``issuing`` is high and ``outstanding`` is zero.

* ``issuing`` rises on the edge after the cycle in which the ``UPDATE`` write
  is performed (cycle ``u``), because a further ``UPDATE`` is withheld while
  ``update_busy`` is high. In cycle ``u + 1`` the curve SRAM is free, because
  ``curve_request`` is high only in the cycle after a curve window access is
  performed, and cycle ``u`` performed the ``UPDATE``. The first lower read
  is therefore made in cycle ``u + 1``, and ``outstanding`` is 1 from cycle
  ``u + 2``.
* From then until ``issuing`` falls, ``outstanding`` stays above zero. A
  pair's SEG leaves at the earliest six cycles after its lower read, while
  the next lower read follows within three cycles. Only the upper read and
  at most one cycle lost to a curve window access come between them, since
  two such accesses are separated by a whole handshake. The four-pair limit
  stops a lower read only while ``outstanding`` is four.
* In cycle ``u + 1``, the only cycle that differs, ``access_done`` is high
  for the ``UPDATE`` access, and no access is performed while it is high.

No test can therefore tell the mutant from the design. The sign-off proof
left it undecided.

``hpg_tile_cascade.sv:89`` (reset value of ``casc_out_valid`` stuck at 1, in
tile 8) is equivalent. While tile 8 is in reset it drives ``casc_out_valid``
high with ``casc_out_data`` zero. Tiles 8 and 9 take ``rst_n`` from two
copies of the same register stage and each register it once more, so tile 9
is in reset in exactly the same cycles and its south valid register stays
clear. On the release edge tile 9 captures one message of all zeros, which
is the reserved kind 0 with zero hops. No tile acts on kind 0 (COEF, SEG and
SWAP are kinds 1 to 3), so tiles 9 to 11 pass it on unchanged, and the
cascade source acts only on a returning FENCE (kind 4). The cascade is a
pipeline without stalls, so the extra message takes no other message's
place. The drive outputs and the register port are not reached. The sign-off
proof left it undecided.

8 Revision 2 and the mends of release 1.4
=========================================

Revision 2's changes to the testbench, the reset check's bench and the
reference model are part of the sources. The testbench expects ``ID``
0x4850_4702 and has the runs ``sweeps`` and ``sweep_wrap`` for ``SWEEPS``.
The expected count is the number of refreshes that the drive monitor has
seen since the last compute reset, so every ``SWEEPS`` read is also checked
against the drive outputs. The ``sweeps`` run finds the cycle in which a
read is performed through the rule for ``ELEMENTS``: for each of 24 trigger
offsets it raises an ``ELEMENTS`` write and then a ``SWEEPS`` read from the
same clock phase, with ``clk`` following ``cfg_clk``, and requires exactly
one offset at which both accesses give the old value. Four wrong counters
were built by hand on scratch copies when revision 2 was made (run
top_16_rev2_eco), and are not kept: a read that returns the count after a
start in the same cycle, a count cleared by the configuration reset, a
count that stops at 0xFFFF and a count cleared by a write. The ``sweeps``
run failed on the first, second and fourth, and ``sweep_wrap`` on the
third.

Each mend of release 1.4 has a test of its own, listed below. Each was run
on a copy of the sources with revision 2 and without the mends, where it
fails, and passes on the mended RTL (run top_17_rtl_mends).

=============================  ==========================================  =================================
Test                           Checks                                      Without the mend
=============================  ==========================================  =================================
``make bench16``               every bench run with the top, and so the    every run fails, smoke included
                               tiles, at 16 segments, with cases that the
                               reference model writes for 16
Bench run ``segments``         drive codes of every tile at the depths     23 errors at 16 segments
                               where 16 and 32 segments select a
                               different record or fraction, at both
                               counts (code 21 at depth 40 with 16)
Bench run ``armed``            ``ARMED`` in cycle ``s + 10`` after the     399 errors at 32 segments
                               sweep start that performs the exchange,
                               and the sweep starts, SWAP and curves of
                               every refresh while triggers come 2 to 8
                               cycles apart, for a waiting update, an
                               update from idle and a commit
``make checks-reset-domains``  each synchronized reset reaches only        14 endpoints on 81 flop bits
                               asynchronous reset pins and the D pin of    of the register port
                               one flop a clock, with no logic between
=============================  ==========================================  =================================

The testbench takes the design's ``SEGMENTS`` as a parameter, and passes it
to the top only when built for a count other than 32, since a sign-off bench
may not override the design's parameters. It fails when its cases were
written for another count. The ``armed`` run cannot see the cycle of a SEG
at the ports: a late first SEG is caught through the SWAP cycle at most
spacings, and an early one only through ``ARMED``, since no SEG leaves while
it is set. It times ``ARMED`` through a ``STATUS`` read performed in cycle
``s + 9`` and one in ``s + 10``, where ``s`` is found through a ``SWEEPS``
read stepped across the sweep start, and on scratch copies whose ``ARMED``
fell one cycle early or late the run failed. With triggers every 6 cycles
the update's SWAP is chosen in cycle ``s + 406`` at 32 segments and
``s + 214`` at 16, by the rules of the specification, sections 5.4 and 6:
the sweep start of cycle ``s + 396`` finds it waiting and blocks the next
start until its FENCE has returned.

The register port now takes the configuration reset one edge late. The
``resets`` run's port monitor therefore allows ``reg_ack`` to rise on the
first ``cfg_clk`` edge of a configuration reset, where the host has
lowered ``reg_req`` together with the reset and the port still finishes
the transfer (interface specification, section 1.2).

The reset-domain check reads the top RTL with Yosys, with the tile, the
SRAM and clock-gate wrappers and the reset synchronizers as black boxes,
and follows each synchronizer output through the logic. A synchronous reset
or an enable reached through logic, a second flop of the same clock, a black
box input or an output port fails it, and a cell that it cannot classify
fails it as unable to run. The sign-off command does not judge reset-domain crossings.

The sign-off bench of the tile drives the tile through a copy of the top RTL
without the ``SEGMENTS`` override on the tiles (``make tile-bench-harness``),
which at the top's default of 32 elaborates to the same design.

The top's sign-off in run top_17_rtl_mends passed its bench check with all
eleven runs in 64 s, 100% of lines and branches, and 28 of 30 general and
20 of 20 control mutants. The two survivors are those of section 7.
