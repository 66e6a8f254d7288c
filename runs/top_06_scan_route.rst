============================================
Top run 06: scan segments and first route
============================================

This run took the top with its scan segments through the clock tree and
global routing (``make top-place top-gds``), on the top's abstract of the
routed tile of 76.734 x 38.34 um. It decided the tile pitch, the placement
density and where the scan segments enter and leave. Detailed routing was
stopped in its second pass, so the run has no GDS.

.. image:: top_06_scan_route.png

1 Cause
=======

Three faults stopped or spoiled the first attempts.

With the tiles stacked at their own height, nine of the twelve tiles had
their west M4 pins off the top's tracks (38.34 um is 798.75 tracks), and the
router's pin access gave up on their clock pins::

    [ERROR DRT-0073] No access point for g_tile\[10\].u_tile/clk (hpg_tile).
    [ERROR DRT-0073] No access point for g_tile\[2\].u_tile/clk (hpg_tile).

At a placement density of 0.55 the blend logic was spread over the control
region, about 20 um between gates, and its queue paths missed by 1 ns before
repair::

    Startpoint: u_blend.diff_base_even[3]$_DFFE_PP_
    Endpoint: u_blend.queue[127]$_DFFE_PP_
                            -963.7   slack (VIOLATED)

Chain 7 ended on the trigger register at the north edge, and the flow
buffered its 600 um return to tile 0 on a straight line, with one buffer in
the east strip. The tile view obstructs M1 to M6, so that wire had no
horizontal layer over the stack::

    violation type: Horizontal congestion
        srcs: net:net6465
        comment: capacity:0 usage:1 overflow:1
        bbox = (124.8300, 198.9300) - (125.4000, 199.5000) on Layer -
    [ERROR GRT-0116] Global routing finished with congestion.

2 Fix
=====

The floorplan script stacks the tiles at their height rounded up to the M4
pitch. Global placement runs at a density of 0.75. Each scan segment now
runs out along its flops and back, enters through a buffer at the south-west
corner of the stack and leaves through its lockup latch beside it, so that
no scan wire crosses the stack. The flow's constraints keep ``test_mode`` at
0, because with it free the reset bypass put ``cfg_rst_n`` on every load
enable of the register port at -2.1 ns before buffering.

3 Result
========

Timing was read by the flow at SS for setup and at FF for hold, with
placement or global-route parasitics. The table compares the first attempt
with run 06.

=====================================  ==============  ==============
Figure                                 First attempt   Run 06
=====================================  ==============  ==============
Tile clock pins with pin access        3 of 12         12 of 12
Setup WNS, SS, placed                  -1,049.8 ps     -285.0 ps
Setup WNS, SS, placement repair        -377.8 ps       -77.2 ps
M4 overflow at global route            135             0
Setup WNS, SS, global route            not reached     -254.2 ps
Setup TNS, SS, global route            not reached     -13,424 ps
Hold WNS, FF, global route             not reached     -57.8 ps
Own cells at global route              not reached     12,137
Own cell area at global route          not reached     1,684 um2
=====================================  ==============  ==============

The setup misses at global route are the blend queue paths (521
endpoints). The hold miss is the FENCE return from tile 11 into
``u_cascade_src.fence_north``, whose clock arrives later than that of the
tile's output register.

The clock tree of this run clocked the SRAMs from the tree buffer of the
nearest register, which left the western SRAM of the north row 328 ps after
the mean register arrival. Run 07 chooses the feeding net by its arrival.

4 Not run
=========

Detailed routing reached 2,701 markers after two passes (32 minutes) and
was stopped, so this run has no final database, GDS, parasitics, drop
analysis or sign-off run. Its clock figures rest on placement parasitics.
