=======================================
Top run 04: synthesis without adder map
=======================================

This run synthesized the top without the platform's adder map, so that ABC
builds the adders itself, and decided the synthesis settings of the top.

.. image:: top_04_adders.png

1 Cause
=======

With the platform's adder map, synthesis turns every adder and multiplier
into chains of ``FAx1`` and ``HAxp5`` cells, and the 14 x 5 bit products of
the curve blend took 900 ps of such a chain at SS (run 03).

2 Fix
=====

``ADDER_MAP_FILE`` is left empty in ``flow/top/config.mk``. Both runs used the
same RTL, floorplan and placement hooks, and ran side by side as the
variants ``base`` and ``adders`` of ``make top-place``.

3 Result
========

The table compares the two variants at SS (setup) and FF (hold).

=============================  ==========  ==========
Figure                         Run 03      Run 04
=============================  ==========  ==========
Own cells at synthesis         7,190       7,702
Setup WNS, SS                  -235 ps     -94 ps
Setup TNS, SS                  -3,606 ps   -94 ps
Failing endpoints, SS          37          1
Hold WNS, FF (no tree)         -15 ps      -15 ps
=============================  ==========  ==========

The one failing path is the register-port read of the coordinate SRAMs. The
sequencer selects the read word of any of the twelve SRAMs, spread over
500 um, in the cycle after the read, behind the 240 ps clock-to-output of the
SRAM model with its 10% derate::

    Startpoint: g_coord[9].u_coord_ram.u_sram
    Endpoint: u_sequencer.gather_data[18]$_DFF_P_
     1    8.4   10.5  239.8  239.8 ^ g_coord[9].u_coord_ram.u_sram/rd_out[18] (fakeram7_2048x39)
     1    7.8  128.0  195.2  533.3 ^ _08027_/Y (AO22x1_ASAP7_75t_R)
     1   17.1  218.6  116.3  832.5 ^ _08033_/Y (OR4x1_ASAP7_75t_L)
                             -93.5   slack (VIOLATED)

This is an RTL matter: the twelve-way select needs a register between its
levels, for example one register after each SRAM row of four. A register
read has no throughput figure, so the extra cycle costs nothing that the
specification counts. The figures rest on the single-view SRAM model and are
estimates.
