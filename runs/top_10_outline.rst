==============================================
Top run 10: outline of 2.57:1, runs fp1 to fp4
==============================================

These runs took the top through placement, the clock tree and global routing
(``make top-place top-grt TOP_VARIANT=fpN``, 4 threads) on the RTL of commit
dd75894, with the routed tile of run 09, to set a new outline. Run fp4 has
the committed floorplan.

.. image:: top_10_outline.png

The picture shows run fp4 after global routing.

1 Cause
=======

Run 09 was 210.816 x 604.8 um (2.9:1, 127,502 um2), over the die area goal
of 120,000 um2. Its control region was two tiles tall under the SRAM array,
with rows for about ten times the own logic, and 127 um of the die above
tile 11 held one register and some pin buffers.

2 Fix
=====

The curve SRAM stands on the south edge under the SRAM array, which sets the
die height at 542.16 um. The control region beside it is sized from the own
logic that run 09 placed there (1,120 um2 at 50%, 77.76 um wide), and the die
above tile 11 has rows only in a north band of 10.8 um. The grid script
widens the core to the die, and the bump list drops the bumps that the
shorter die leaves without a pad.

3 Result
========

Each trial run found a fault of the outline. The table lists them.

=====  =========================================  ================================================
Run    Outline                                    Result
=====  =========================================  ================================================
fp1    stack at the south band, first floorplan   straps 38.88 um further east, no M7 to M9 over
       with the core set by the rows              the westmost SRAM column
fp2    stack under the north band, register       global route failed, 3,425 overflows on M2 and
       port pins over the stack                   M4 from 27 nets buffered across the stack
fp3    stack under the north band, register       root to any register 581.3 ps at SS, three
       port pins over the SRAM array              delay buffers ahead of every tile pin
fp4    stack at the south band, register port     root to any register 514.3 ps, one delay buffer
       pins over the SRAM array                   ahead of every tile pin
=====  =========================================  ================================================

The table compares run fp4 with run 09 at global route.

=====================================  ===============  ===============
Figure                                 Run 09           Run fp4
=====================================  ===============  ===============
Die                                    210.8 x 604.8    210.8 x 542.16
Die area                               127,502 um2      114,296 um2
Setup WNS, flow report                 11.9 ps          49.6 ps
Hold WNS, flow report                  10.1 ps          10.0 ps
Routing overflow                       0                0
Wire length                            262,363 um       246,979 um
Own cells                              11,378           11,730
Own cell area                          1,696 um2        1,742 um2
Root to any register, SS / FF          495.9 / 334.4    514.3 / 342.5
Static drop estimate, VDD / VSS        0.49 / 0.51%     0.58 / 0.56%
=====================================  ===============  ===============

The grid's global route report of run fp4 reads::

    Total          6839278        391159            5.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 246979 um

and the outline check::

    pass  die 210.816 x 542.160 um is 2.572:1 along y, range 2.57 to 2.70
    pass  die area 114,296 um2, goal 120000

The early sign-off run on the placed database of run fp4 passed lock,
placement (taps), constrained, sdc and exceptions.

4 Not run
=========

Detailed routing, extraction and sign-off were not run on the new outline,
so the drop figures are a static solve of the global-routed databases with
run 09's sign-off power, and the slacks are global-route estimates. By the
sign-off constraints, 26 hold endpoints of run fp4 miss at FF by up to
17.9 ps, 23 of them at SRAM inputs, where run 09 missed 15 by up to 27.7 ps
at the same stage. The scan chains of these runs came from the stitching
script as it stood in the working tree, and are not judged here.
