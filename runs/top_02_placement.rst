====================================
Top run 02: first global placements
====================================

This run took the top through global and detailed placement
(``make top-place``) with the tiles as macros, and decided how the drive port
buffers reach the east strip. Timing was read at SS with placement
parasitics, ideal clocks, OCV derates and 27 ps setup uncertainty
(``make top-report``).

.. image:: top_02_placement.png

The picture shows the supply grid over the macros, with the cells under it.

1 Cause
=======

The first attempt fenced the drive buffers into the east strip before
global placement and protected them with dont-touch, because timing-driven
placement starts by removing every buffer, port buffers included. The
placer's own repair then stopped on them::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output157/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net156

Without timing-driven placement (run 02a) the flow finished at -892 ps. Apart
from the blend multiply in the RTL, the register port capture registers were
strung out along the 500 um between the register port in the north band and
the register file in the south, and the address decode of ``hpg_regs``
missed by up to 222 ps::

    -506.5 u_reg_target.access_valid -> u_reg_target.access_wdata
    -221.6 u_reg_target.access_addr  -> u_regs.staged_curve

2 Fix
=====

The east strip is now blocked during global placement, which runs timing
driven with the flow's own port buffers. After it, the strip becomes an
exclusive region that takes the 84 drive buffers, each moved level with its
port, and detailed placement legalizes them (run 02b). Between the two runs
the RTL also gained a pipeline stage in the curve blend.

3 Result
========

The table compares the two runs at SS (setup) and FF (hold).

=============================  ==========  ==========
Figure                         Run 02a     Run 02b
=============================  ==========  ==========
Own cells at synthesis         6,859       6,979
Setup WNS, SS                  -892 ps     -461 ps
Setup TNS, SS                  -78,488 ps  -13,598 ps
Failing endpoints, SS          427         89
Hold WNS, FF (no tree)         -11 ps      -14 ps
=============================  ==========  ==========

In run 02b the worst path is still the register port capture, now from the
synchronized request, because the gate that merges it with each held data
bit sits beside the register port::

    Startpoint: u_reg_target.u_req_sync.q$_SDFF_PN0_
    Endpoint: u_reg_target.access_wdata[29]$_DFFE_PP_
     1   31.9  250.9  132.3  736.3 ^ _11736_/Y (AND2x2_ASAP7_75t_R)
    ...
                            -461.0   slack (VIOLATED)

The clock tree was not built, so hold at FF is shown before any hold repair.
