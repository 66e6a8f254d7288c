================================================
Top run 09: clock trunk, dense grid, trunk tile
================================================

This run took the top from synthesis to GDS on the RTL frozen at commit
06947c3, with the flow and grid of commit 34fa029 and the views of tile run
09, and went through a whole sign-off run with ``--record``. RTL freeze is
declared with it.

.. image:: top_09_clock_trunk.png

The picture shows the final database.

1 Cause
=======

Run 08 missed three targets by wide margins. The flow's tree put the top's
registers about 230 ps after the tile pins, so skew across the hierarchy was
259 ps at SS, and the tile's own registers spread over 104 ps. The grid
dropped 2.71% on VDD and 2.86% on VSS against 1.5%, mostly along the 50 um M8
straps to the westmost SRAM column. One register drove ``elem_valid`` and
``elem_first`` into all twelve tiles with about 330 ps of slew.

2 Fix
=====

The top's clock is built as a trunk, a tile spine with a buffer beside every
tile pin, and hubs that feed compact register groups behind the same wire;
the tree builder fills in only the groups, and each tap is then delayed to
the middle of the tile registers' window (``flow/top/clock_trunk.tcl`` and
``clock_balance.tcl``). The tile of run 09 has its own three-level tree over
every flop. M8 and M9 carry 1.8 um straps every 6 and 7.1 um, and M5 to M7
run at half their earlier pitch. Each tile has its own pair of element
registers.

3 Result
========

Detailed routing went from 4,415 markers to none in seven passes. The table
compares the two runs.

=====================================  ===============  ===============
Figure                                 Run 08           Run 09
=====================================  ===============  ===============
Setup WNS at SS, global route          -102.9 ps        +11.9 ps
Setup WNS at SS, sign-off              -13.6 ps         -34.6 ps
Hold WNS at FF, sign-off               -7.2 ps          -19.9 ps
Pins over the slew limit at SS         38               6
Root to any flop, SS (flat, no OCV)    517 ps           501 ps
Skew across the hierarchy, SS / FF     186 / 180 ps     69 / 46 ps
Neighbouring tile clock pins           15.3 ps          10.6 ps
Clock pin slew at TT                   290 ps           31 ps
Static drop, sign-off                  2.86%            0.60%
Power at TT, tiles at their own runs'  99.2 mW (no       153.5 mW
                                       tile power)
Own cells placed                       12,853           11,378
SLVT share of own cells                3.0%             2.3%
=====================================  ===============  ===============

Timing met at global route and lost 46 ps in detailed routing. The worst
setup path now runs through the load enables of the SRAM write data copies,
and the only hold misses are at a scan input port::

    fail setup/func/SS: -0.034621 ns (at least 0), u_sequencer.slot_addr[4]$_SDFFE_PP0P_/QN
         to u_sequencer.ram_wdata[110]$_DFFE_PP_/D; 40 of 5615 endpoints miss
    fail hold/func/FF: -0.019948 ns (at least 0), scan_in[8]
         to u_regport.cross_addr[6]$_DFFE_PP_/SI; 2 of 5613 endpoints miss

The whole sign-off run gave the verdicts below.

=============================  ========  ============================================
Check                          Verdict   Figure
=============================  ========  ============================================
lock, design, size, structure  pass
bench, coverage, mutants       pass      100% lines and branches, 28/30 and 19/20
placement, macros, grid        pass      62.6% utilization
routing, drc, lvs              pass      0 markers; DRC on 269 of 1,342 windows
power, ir                      pass      153.5 mW at TT, drop 0.60%
clocks, corners, crossings     pass      clock pin slew 31 ps
sdc, constrained, exceptions   pass
goals                          pass      2,060 refresh cycles
slack                          open      setup -34.6 ps SS, hold -19.9 ps FF
electrical                     open      6 pins over 320 ps at SS
gatesim                        open      ``startup`` fails on the final netlist
equiv, rtl                     open      tile 0 scan inputs rewired (tool)
parasitics                     open      891 nets between abutted tiles (tool)
levels                         open      the tile's own run is OPEN
=============================  ========  ============================================

The run ended::

    SIGNOFF OPEN hpg_top (not signed off): 22 passed; open: gatesim, equiv, rtl,
      parasitics, slack, electrical, levels

A first whole run an hour earlier ended FAIL only because a pending row for
three undecided registers of run 08 no longer had anything to cover; that row
was removed and the run repeated.

The project's own checks pass the four-state reset, the scan shift through
all nine chains (27,194 flops), the SLVT share, the clock across the
hierarchy, the hold of every cascade hop and the sum of
the two levels' drops (0.78% on VSS). Flat timing repeats sign-off's slack misses,
and 4,003 tile port slacks at SS differ from the model view by over 10 ps.

Flat hold at FF across the cascade (``make checks-cascade``, design review
finding DR-1) is listed below for each hop, as the worst of its 73 bits. The
top's cascade source times 65 of the 73 bits into tile 0, and the return hop
5 bits into the top.

================  ==========  =====================
Hop               Hold, FF    Worst bit
================  ==========  =====================
top to tile 0     102.4 ps    ``casc_in_data[6]``
tile 0 to 1       97.8 ps     ``casc_in_data[51]``
tile 1 to 2       92.6 ps     ``casc_in_data[51]``
tile 2 to 3       86.3 ps     ``casc_in_data[51]``
tile 3 to 4       97.5 ps     ``casc_in_data[51]``
tile 4 to 5       92.3 ps     ``casc_in_data[51]``
tile 5 to 6       74.7 ps     ``casc_in_data[51]``
tile 6 to 7       99.8 ps     ``casc_in_data[51]``
tile 7 to 8       92.4 ps     ``casc_in_data[51]``
tile 8 to 9       92.1 ps     ``casc_in_data[51]``
tile 9 to 10      98.6 ps     ``casc_in_data[51]``
tile 10 to 11     88.5 ps     ``casc_in_data[51]``
tile 11 to top    65.8 ps     ``casc_out_data[70]``
================  ==========  =====================

4 ECO
=====

The ECO stage (``make top-eco TOP_VARIANT=r09 ECO_ROUNDS=1 ECO_THREADS=6``)
took 49 minutes, most of it in the whole-top re-route. Its repair session
read::

    [INFO FLW-0961] eco 6_0_eco_0 extracted: setup -34.6 ps, TNS -488 ps at SS; hold -19.9 ps,
      TNS -23 ps at FF; 40 setup and 2 hold endpoints; 6 slew and 0 cap pins
    [INFO FLW-0961] eco 6_0_eco_0 repaired: setup 14.6 ps, TNS 0 ps at SS; hold 10.1 ps,
      TNS 0 ps at FF; 0 setup and 0 hold endpoints; 0 slew and 0 cap pins

A partial sign-off run (timing and routing) of the result, variant
``r09_eco``, passes slack in both modes at every corner (setup +0.3 ps at
SS, hold +5.9 ps), clocks and routing,
but finds 16 pins over the slew limit at SS (worst 488 ps) against 6 before,
because the new route lengthened other feed-channel nets. It has had no whole
sign-off run, so run 09 stays the database of record.

5 Not run
=========

The drop and the timing of every path that meets an SRAM rest on the
typical-only SRAM models and are estimates. DRC covered the deck's sampled
windows only.
