=============================================
Tile run 03: placed tile with port registers
=============================================

This run takes the tile RTL at ``SEGMENTS`` = 32 through synthesis, floorplan,
scan, grid, global and detailed placement (``make tile-ci``). It decided the
placement guidance for the port registers and gives the first placed timing.

.. image:: tile_03_placed.png

1 Cause
=======

With pin proximity alone, global placement pulled several port registers
deep into the tile, towards the logic that they feed::

    FAIL  port registers within 6.0 um of their pins (farthest 26.8 um)
          ['casc_in_data[27] 9.8 um', 'casc_in_valid 18.5 um', 'elem_first 26.8 um', 'elem_r[0] 13.9 um']

2 Fix
=====

``flow/scripts/port_registers.tcl`` now puts each register that takes a port,
directly or behind its reset gate, or that drives a port through buffers,
beside its pin before global placement, and holds it there until the placer
has finished. 195 registers are held. The farthest now lies 3.5 um from its
pin.

3 Result
========

Timing was read at SS with placement parasitics, ideal clocks, 27 ps setup
and 8 ps hold uncertainty and 5% derates, on 2,123 scan flops and 74 clock
gates (``make tile-timing``). The flow SDC adds the planned 170 ps of tile
insertion to the cascade output budget. The results are listed below.

=================================  ==========  ==========  =========
Constraint set                     WNS         TNS         Hold WNS
=================================  ==========  ==========  =========
Flow (``hpg_tile_flow.sdc``)       -14.7 ps    -32.2 ps    -39.2 ps
Functional (``hpg_tile_func``)     +52.0 ps    0           -39.2 ps
Shift (``hpg_tile_shift``)         +1,898 ps   0           -39.2 ps
=================================  ==========  ==========  =========

The three failing endpoints are cascade outputs, whose path is the flop's
clock-to-``QN`` with the scan input of the next flop on the same net, an
inverter and the port buffer::

    u_cascade.casc_out_data[20]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   77.8   77.8
    _09894_/Y (INVx1_ASAP7_75t_R)                                     21.8   99.6
    output137/Y (BUFx2_ASAP7_75t_L)                                   28.9  128.6
    slack (VIOLATED)                                                       -14.7

Timing repair runs only after the tree, so these are left to it. Inside the
tile the worst register path ends in E6 with 92.6 ps of slack, from the E5
fraction register (fanout 20) through the slope multiply, rounding and
saturation. The hold misses are the cascade inputs against their -50 ps
minimum, which the hold repair after the tree must close. The figures in
this table are as follows.

=================================  ============
Item                               Value
=================================  ============
Placed cells                       10,166
SLVT share                         8.9%
Utilization of the core            56.3%
Die                                76.73 x 38.34 um (138 rows)
Chains                             8, of 265 or 266 flops
Run time of ``make tile-ci``       3 min 48 s on 6 threads, with ``tile-early``
=================================  ============

4 Not checked
=============

No clock tree, routing or hold repair was run, so the cascade output slack
rests on the planned 170 ps insertion, and the hold figures are before
repair. The supply grid passed ``check_power_grid``, but its static drop was
not analysed. Early sign-off (``make tile-early``) passed its five groups.
