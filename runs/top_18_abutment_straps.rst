==========================================================
Top run 18: straps on the nets between abutted tiles
==========================================================

In every top run since top_11_ten_chains the sign-off parasitics check
found 891 loaded nets without parasitics, the 803 cascade and 88 scan nets
between abutted tiles. Each joins an M5 output pin of one tile to the M5
input pin of the next, and the two pin shapes, 0.024 x 0.2 um each, touch
end to end at the tiles' common edge. The router therefore gives these nets
no wire, the extraction, which follows wires, gives them no parasitics, and
the check stood open as a ``tool:`` row. This run gives each such net one
strap in the top's final database and signs the top off on it.

.. image:: top_18_abutment_straps.png

The picture shows the final database of the top (variant ``base_eco``).
The detail below shows three straps on the edge between tiles 0 and 1, at
about x = 147 um and y = 49.68 um, with only M4 and M5 drawn: each darker
strap lies inside the two lighter pin shapes that it joins, over the tiles'
M5 obstruction.

.. image:: top_18_abutment_straps_detail.png

1 Straps
========

``flow/top/straps.tcl`` reads the routed database and, for every net
without a wire whose pins are exactly two tile pins, lays one wire on the
pins' layer at their width along their common centre line, from the centre
of one pin to the centre of the other, joined to both pins. With its end
extensions of half its width it spans 0.224 um, inside the 0.4 um of the two
pins, so the merged GDS holds no metal that the pins do not already hold. A
net without a wire of any other kind, pins that do not meet end to end on
one centre line or a pin width other than the layer's stops the session.

The stage runs after the last route of the post-route ECO stage. ``make
top-eco`` now copies its last routed database to ``6_0_eco_routed.odb`` and
calls ``make top-eco-finish``, which lays the straps into ``6_1_fill.odb``
and runs the final report, the GDS, the rule check around the nets that the
stage routed and the timing report, as the stage did before. No route
session sees the straps.

Before the stage went in, the straps were laid on a copy of the final
database of run top_17_rtl_mends and judged by the sign-off command with
``--only routing,parasitics,antenna``: routing passed with its rule check
over the whole layout, and parasitics passed with 0 of 13,143 loaded nets
without parasitics. One strap in that session's extraction reads::

    *D_NET *9051 1.6753e-05
    *CONN
    *I *21099:casc_in_data[28] I *D hpg_tile
    *I *21096:casc_out_data[28] O *D hpg_tile
    *CAP
    1 *21099:casc_in_data[28] 8.3765e-06
    2 *21096:casc_out_data[28] 8.3765e-06
    *RES
    1 *21096:casc_out_data[28] *21099:casc_in_data[28] 4.25452

Over the 891 nets the final extraction gives 4.25 ohm and 0.016 to
0.021 fF of wire. The tile's SPEF already holds the same pin metal, so this
counts it twice, which can only slow the hops.

2 Run
=====

The build was that of run top_17_rtl_mends, and the scripts those of
commit b35f76d. The build's routed ECO database ``6_0_eco_1.odb``, from
the stage's only round, was copied to ``6_0_eco_routed.odb``, and
``make top-eco-finish TOP_TILE=routed`` then ran in 4 min 14 s::

    straps: 891 nets between abutted tiles strapped, 178.200 um of wire
    [INFO FLW-0971] eco: 0 rule markers in 5 windows around the 37 nets routed, 0 nets to route again, 0 keep-outs
    mode   corner    setup       tns   ends     hold       tns   ends   slew    cap
    func   SS         48.8       0.0      0     31.2       0.0      0      0      0
    func   FF        205.1       0.0      0      9.8       0.0      0      0      0
    shift  SS        662.4       0.0      0     31.2       0.0      0      0      0
    shift  FF        778.5       0.0      0      9.8       0.0      0      0      0

The timing equals that of run top_17_rtl_mends. ``make top-eco`` as a whole,
with the straps, was run again on the same build as variant
``base_eco_rerun`` (section 6).

3 Sign-off
==========

Three sign-off runs were made side by side on this build (signoff 1.6d):
the top with ``--record`` on 6 threads, and the top and the tile with
``--release`` on 5 and 4 threads, each with its own output folder. The
tile's plain sign-off is that of run top_17_rtl_mends, on the same tile
database, sources and configuration.

=============================  ===============  ==========================================
Run                            Verdict          Checks
=============================  ===============  ==========================================
hpg_top, ``--record``          SIGNOFF PASS     29 passed
hpg_top, ``--release``         SIGNOFF PASS     30 passed, record included
hpg_tile, ``--release``        SIGNOFF PASS     29 passed
=============================  ===============  ==========================================

::

    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  routing      6 of 6 items passed, 708 s
    SIGNOFF PASS hpg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hpg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hpg_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The parasitics items read "0 of 13143 loaded nets have no or partial
parasitics" at SS, TT and FF. The pending row of the parasitics check was
removed before the runs, so no row stands. The record run changed one line
of ``runs/signoff.csv``, the top's wire length, from 223,295 to 223,473 um;
every other figure equals that of run top_17_rtl_mends: setup +48.8 ps at
SS, hold +9.8 ps at FF, 153.2 mW, 344 excepted endpoints, 100% of lines
and branches, 28 of 30 general and 20 of 20 control mutants (the two
survivors of the verification report, section 7). The top's DRC check ran
the deck on 242 of the die's 1,210 windows, as in earlier runs.

4 Own checks
============

``make signoff-checks`` ran on this build in 30 min. Every check passed
with the figures of run top_17_rtl_mends, and the new form of
``checks-abutment`` passed::

    checks-abutment        pass  abutment: every net between abutted tiles is strapped inside its pins and extracted
    abutment_nets: 891 nets of two tile pins, 891 strapped inside touching pins and in build/top/results/asap7/hpg_top/base_eco/6_final.spef with both pins, 0 failed; 0 other nets without wire

In the flat sessions the timer now finds no driver with partial parasitics,
against 891 before, so the step that restored the tiles' wire capacitance
on these nets restores none::

    Found 122 unannotated drivers.
    Found 0 partially unannotated drivers.
    flat: wire capacitance restored on 0 nets between abutted tiles

The 122 unannotated drivers are the outputs of the clock tree's ``clkload``
cells, which drive nothing, as before the straps. Flat setup is +48.8 ps at
SS and flat hold +9.4 ps at FF, every tile port lies within 10 ps of the
model view (largest 9.0 ps, hold at SS), the worst cascade hop keeps
61.2 ps at FF and 83.5 ps between tiles, and the drop summed over tile and
top is 0.786% on VDD and 0.809% on VSS.

``make checks-faults`` now has a tenth bad input, one strap moved by one
M5 pitch (``tests/cases/checks/shift_strap.tcl``). Its first run stopped
with "not at the moved strap", because the make rule's pattern did not
match the escaped net name; with the pattern mended it gave::

    straps   fails as it must
    checks-faults: 10 of 10 checks failed on their bad inputs

with the line ``FAIL  casc_data\[100\] FAIL wire (147504 49568 147528
49792) outside its pins (147456 49480 147480 49880)``. The cascade check's
bad input now reads -93.9 ps on the hop into the late tile, where it read
-94.1 ps without the straps.

5 Hand-off
==========

``make handoff-top HANDOFF_BUILD=`` wrote the top's hand-off from the
strapped database in 12 min 38 s. Every readback passed, the SPEF of each
corner holds 13,143 nets, and the late and early models lie within
8.69 ps, 4.77 ps and 2.66 ps of flat timing at SS, TT and FF, at
``reg_wdata[29]``, ``reg_wdata[26]`` and the latest falling insertion of
``cfg_clk``, as in run top_17_rtl_mends. The LEF abstract equals, apart
from its header line, one written by the same script from the database
without straps.

``make handoff-faults``, new in this run, read 14 broken copies of the new
abstract and late SS model with the hand-off's readback scripts. Its first
run caught 13: the copy without the ``VDD`` voltage entry left a stray
group that Yosys could not parse, so it failed for another reason. With the
entry's line removed whole it gave::

    handoff-faults: 14 of 14 broken views failed their readback check

6 Stage run again
=================

``make top-eco TOP_TILE=routed ECO_VARIANT=base_eco_rerun`` then ran the
whole stage, with the straps, on the same build's routed top (variant
``base``), in 78 min with the trial CI and other runs beside it. Its one
repair round and eight route attempts gave the same rule markers, attempt
by attempt, as in run top_17_rtl_mends::

    [INFO FLW-0963] eco: 16 cells added or changed, 31 nets to route again
    [INFO FLW-0971] eco: 14 rule markers in 5 windows around the 32 nets routed, 4 nets to route again, 14 keep-outs
    [INFO FLW-0971] eco: 0 rule markers in 1 windows around the 3 nets routed, 0 nets to route again, 21 keep-outs
    top-eco: 1 rounds routed in 72 min
    straps: 891 nets between abutted tiles strapped, 178.200 um of wire

Its routed database, the strapped database, the final database, DEF,
netlist and SDC have the same SHA-1 as those of variant ``base_eco`` that
sign-off judged. The SPEF differs only in its date line, and the GDS only
in the time stamps of its library and structure records.

7 Top built again from a fresh clone
====================================

The top was then built again from a fresh clone of commit a6cfa46 in a
build folder of its own, which held only a copy of this build's tile
folder (databases and views of tile run tile_10_cut_keepout). ``make
top-place``, ``make top-gds`` and ``make top-eco``, each with
``TOP_TILE=routed`` as ``make signoff`` runs them, took 117 min, with the
trial CI beside them for its first 27 min. The synthesized netlist differs
from this build's only in the source paths of its attributes. Every
database from the floorplan to the final one of variant ``base``, and in
variant ``base_eco`` the routed, strapped and final databases, the DEF and
the netlist, have the same SHA-1 as this build's. The SPEF differs only in
its date line and the GDS only in its time stamps. The SDC that the flow
writes lists two derate lines of the coordinate SRAM in another order;
sign-off and the own checks read the committed constraints instead. The
ECO stage's route again took all 8 of its attempts::

    top-eco: 1 rounds routed in 65 min
    straps: 891 nets between abutted tiles strapped, 178.200 um of wire
    [INFO FLW-0971] eco: 0 rule markers in 5 windows around the 37 nets routed, 0 nets to route again, 0 keep-outs

Sign-off, the own checks and the hand-off were not run on that build,
since it holds the same databases as the one they judged.
