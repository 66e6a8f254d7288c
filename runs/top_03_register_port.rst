=====================================
Top run 03: register port held south
=====================================

This run kept the register port and its compute-side target together in the
control region and moved the curve SRAM next to the blend logic. It decided
where the register port crossing lies.

.. image:: top_03_register_port.png

1 Cause
=======

In run 02b the configuration-side flops sat in the north band beside their
pins, and the synchronizers and capture registers of the compute side were
spread over the 400 um down to the register file. The curve SRAM at the west
die edge also left 70 um of wire between its read data and the blend
subtractors::

    -461.0 u_reg_target.u_req_sync.q -> u_reg_target.access_wdata
    -132.9 u_curve_ram.u_sram/rd_out -> u_blend.diff_slope_odd

An inclusive region for the register port was ignored by the placer, and
exclusive fences of 5,000 um2 and of 24 x 24 um made it diverge::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

2 Fix
=====

Before global placement the 163 flops of ``u_regport`` and ``u_reg_target``
are set on a grid in a 24 um square of the control region, west of the curve
SRAM, and held FIRM while the placer runs. They are released to the
legalizer afterwards. The register port inputs and outputs, with 4,973 ps of
budget inside the top, now carry the distance to the north pins. The curve
SRAM moved from the west die edge to 30 um west of the tile stack, still
under the SRAM array with its pins facing east.

3 Result
========

The table compares run 02b with this run at SS.

=============================  ==========  ==========
Figure                         Run 02b     Run 03
=============================  ==========  ==========
Own cells at synthesis         6,979       7,190
Setup WNS, SS                  -461 ps     -235 ps
Setup TNS, SS                  -13,598 ps  -3,606 ps
Failing endpoints, SS          89          37
Hold WNS, FF (no tree)         -14 ps      -15 ps
=============================  ==========  ==========

No register port path fails now. The worst path is the multiply of the
curve blend, built by synthesis from a ripple of ``FAx1`` cells::

    Startpoint: u_blend.weight_held[1]$_DFF_P_
    Endpoint: u_blend.product_slope_even[16]$_DFFE_PP_
     1    0.8   50.6   33.4  506.2 ^ _12782_/CON (FAx1_ASAP7_75t_L)
     1    0.8   50.1   30.4  559.9 ^ _12791_/CON (FAx1_ASAP7_75t_L)
    ...
                            -234.6   slack (VIOLATED)

The other seven failing endpoints are the register-port read of the
coordinate SRAMs in ``u_sequencer`` (run 04).
