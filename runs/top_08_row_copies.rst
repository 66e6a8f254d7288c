===============================================
Top run 08: SRAM row registers and a clean route
===============================================

This run took the top from synthesis to GDS (``make top-place top-gds
TOP_VARIANT=r08`` with the routed tile's views) on the RTL and flow of
commit de06b18. It was judged by the sign-off command in parts, with the
constraints of commit ef93d12, and by the project's own checks.

.. image:: top_08_row_copies.png

The picture shows the final database.

1 Cause
=======

In run 07 one register drove the address, write enable and write data of all
twelve coordinate SRAMs, and the north row missed setup by 173 ps after
extraction::

    fail setup/func/SS: -0.17307 ns (at least 0), u_sequencer.ram_addr[8]$_DFF_P_/QN
         to g_coord[9].u_coord_ram.u_sram/addr_in[8]; 382 of 5367 endpoints miss

Its detailed route also kept nine spacing markers where the lowest read data
pin of an SRAM met the SRAM that abuts it from the south.

2 Fix
=====

The sequencer keeps an address, write enable and write data register for
each row of four SRAMs. A first attempt with plain copies was merged back
into one register by synthesis, so each copy now loads only on sweeps and on
accesses to its own row, which also saves the write data toggles of the
other rows. The floorplan leaves 0.104 um between the SRAM rows, repair keeps
a 20% slew margin (``SLEW_MARGIN``), the functional budget of ``scan_out`` is
100 ps (nothing samples it in that mode) and the bypassed resets of shift
mode are bounded to half the test period.

3 Result
========

Detailed routing went from 3,643 markers to none in five passes. The table
compares the two runs as the sign-off command read them.

=====================================  ===============  ===============
Figure                                 Run 07           Run 08
=====================================  ===============  ===============
Setup WNS at SS, func                  -173.1 ps        -13.6 ps
Failing setup endpoints                382              7
Hold WNS at FF                         -79.9 ps         -7.2 ps
Shift-mode setup                       -211 ps          +646.7 ps
Pins over the slew limit at SS         36               38
Router markers                         12               0
Own cells placed                       13,162           12,853
Cell area                              1,832 um2        1,837 um2
SLVT share of own cells                10.0%            3.0%
Root to any register, SS (no OCV)      722 ps           582 ps
Skew across the hierarchy, SS / FF     365 / 317 ps     259 / 224 ps
=====================================  ===============  ===============

The worst setup path now runs from the westmost SRAM of the north row to its
row gather register, and the only hold miss is a gather register pair::

    fail setup/func/SS: -0.013611 ns (at least 0), g_coord[11].u_coord_ram.u_sram/rd_out[14]
         to u_sequencer.row_data[0][92]$_DFF_P_/D; 7 of 5571 endpoints miss
    fail hold/func/FF: -0.007212 ns (at least 0), u_sequencer.gather_data[36]$_DFF_P_/QN
         to u_sequencer.coord_read_data[36]$_DFF_P_/D; 1 of 5569 endpoints miss

The sign-off checks run on this database gave the verdicts below.

=====================================  ========  ============================================
Check                                  Verdict   Figure
=====================================  ========  ============================================
placement, macros, grid, routing       pass      62.7% utilization, 0 markers
drc                                    pass      269 of 1,342 windows, no judged marker
lvs                                    pass      traced to the cells' and macros' pins
power                                  pass      99.2 mW at TT in the refresh window
crossings, corners, sdc                pass
constrained, exceptions, size          pass
slack                                  fail      -13.6 ps setup SS, -7.2 ps hold FF
electrical                             fail      38 pins over 320 ps at SS, worst 471 ps
clocks                                 fail      port registers 79 ps from the mean,
                                                 cfg_clk tree slew 290 ps at TT
ir                                     fail      VDD 2.71%, VSS 2.86% against 1.5%
parasitics                             fail      891 nets between abutted tiles (tool)
equiv, rtl                             fail      tile 0 scan inputs rewired by stitching
                                                 (tool); 3 undecided registers in rtl
=====================================  ========  ============================================

The project's own checks (``make checks`` on this database) pass the four-state
reset, the scan shift through all nine chains (3,381 to 3,393 flops in each
compute chain), the SLVT share and the hold of every cascade hop at FF (worst
21.6 ps, tile 11 back to the top). They fail the clock across the hierarchy
(186 ps at SS and 180 ps at FF against 100, tile skew 102.8 ps) and the model
comparison (2,683 port slacks at FF over 10 ps apart, up to 73 ps at
``elem_first``, whose one driver gave about 330 ps of slew into all twelve
tiles). Commit 06947c3 gives each tile its own pair of element registers for
that reason; this run was built before it.

4 Not run
=========

Bench, coverage, mutants and gatesim were not run on this database, and no
timing was repaired after detailed routing. The drop and the timing of every
path that meets an SRAM rest on the typical-only SRAM models and are
estimates.
