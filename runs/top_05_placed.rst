==========================================
Top run 05: trigger register and repair
==========================================

This run is the current top flow from synthesis through global and detailed
placement and the flow's post-placement timing repair (``make top-place``),
on the tile abstract of 76.734 x 38.34 um. It decided where the
``refresh_trigger`` register sits and gives the placed figures of the top.

.. image:: top_05_placed.png

1 Cause
=======

Without guidance the placer put the register that samples
``refresh_trigger`` beside the sequencer in the control region, 470 um from
its pin on the north edge, and the port missed its budget after repair::

    Startpoint: refresh_trigger (input port clocked by clk)
    Endpoint: u_sequencer.trigger_sample$_SDFF_PN1_
                                  -0.7   slack (VIOLATED)

2 Fix
=====

Before global placement the hook follows the port through at most two
gates to its sampling register and holds that register 4 um inside the
north edge below the pin, as the floorplan plans it. The 470 um then lie
between two registers of the compute clock.

3 Result
========

Timing was read at SS for setup and at FF for hold, one corner a session,
with placement parasitics, ideal clocks, 5% derates (10% on the SRAMs) and
27 ps and 8 ps uncertainty (``make top-report``). The table compares the
run before the fix (same RTL) with this one.

===============================  ==============  ==============
Figure                           Before          Run 05
===============================  ==============  ==============
Own cells at synthesis           8,687           8,687
Setup WNS, SS, placed            -4.3 ps         -63.8 ps
Setup TNS, SS, placed            -8.3 ps         -353.0 ps
Setup WNS, SS, repaired          -0.7 ps         -0.8 ps
Setup TNS, SS, repaired          -0.7 ps         -1.7 ps
Hold WNS, FF, repaired           +1.0 ps         +0.3 ps
===============================  ==============  ==============

After repair run 05 holds 9,963 own cells in 1,299 um2, about 5% of the row
area left free by the macros and taps.

The placed figures move by some 60 ps from one placement to the next. Here
the register-port read of the coordinate SRAMs again led before repair::

    -63.8 g_coord[3].u_coord_ram.u_sram -> u_sequencer.gather_data[21]
    -27.7 unit_rst_n -> u_sequencer.slot_select[5]

After repair the two worst endpoints are the synchronous reset of the
sequencer, driven by the single ``unit_rst_n`` register, and the shared SRAM
address to the farthest SRAM::

    -0.8 unit_rst_n -> u_sequencer.slot_select[1]
    -0.5 u_sequencer.ram_addr[2] -> g_coord[11].u_coord_ram.u_sram

The early sign-off check passes on the repaired database, taps included
(``signoff run signoff/hpg_top.toml --early .../3_6_place_repair_timing.odb``,
SIGNOFF PARTIAL with lock, placement, constrained, sdc and exceptions
passed).

4 Not run
=========

The clock tree, routing and the final views were not built, so clock skew,
the tile and SRAM clock pins, routed parasitics and hold after the tree are
unchecked. Hold repair before the tree is only indicative. The tile abstract
was written from the placed tile without its clock tree, so its arcs hold no
insertion delay. Every figure that rests on the SRAM model is an estimate.
