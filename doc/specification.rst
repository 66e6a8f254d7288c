==========================================================
Starogard-HPG holographic modulation pattern generator
==========================================================

1 Description
=============

Starogard-HPG computes the modulation pattern of a holographic flat-panel
antenna. Twelve identical tiles each take one antenna element per cycle from
their own coordinate SRAM, compute the phase between the cylindrical feed wave
and the beam wave, turn the phase into a modulation depth and then into a
liquid-crystal drive target, and quantize the target to a 6-bit drive code with
error diffusion. A full refresh of 24,576 elements takes 2,048 cycles of the
1.125 GHz compute clock plus the pipeline fill.

The top level holds the twelve coordinate SRAMs, the curve SRAM, the register
port, the refresh sequencer, the curve blend engine and the cascade source that
streams beam coefficients and curves up the stack of tiles.

The design is hardened in two levels.

=========  ============  ===========================  ====================
Level      Module        Instances                    Routing layers
=========  ============  ===========================  ====================
Tile       ``hpg_tile``  12, one hardened macro       M1 to M5
Top        ``hpg_top``   1                            M1 to M7, M8 and M9
                                                      for power
=========  ============  ===========================  ====================

The ports and registers are specified in the interface specification
(``doc/interface.rst``).

2 Parameters
============

The parameters below are fixed for the hardened design.

============  =======  ==================================================
Parameter     Value    Meaning
============  =======  ==================================================
``TILES``     12       tiles in the stack
``WORDS``     2,048    coordinate words per tile
``SEGMENTS``  32       curve segments per tile, 16 or 32
============  =======  ==================================================

``SEGMENTS`` must be a power of two, so that the segment is selected by the
upper bits of the depth. The value is set from the first synthesis (section 9).

3 Arithmetic
============

3.1 Number formats
------------------

All quantities are two's complement (signed) or plain binary (unsigned)
integers. The table below lists every format in the element path.

==================  ======  ========  ========================================
Quantity            Bits    Signed    Unit
==================  ======  ========  ========================================
``x``, ``y``        13      yes       1/64 free-space wavelength
``r``               13      no        1/64 free-space wavelength
``beta``, ``kx``,   16      yes       2^-14 turn per wavelength
``ky``
phase sum           20      mod 2^20  2^-20 turn
phase               16      mod 2^16  2^-16 turn
cosine              12      no        2^-11 (2048 is 1.0), magnitude only
depth               12      no        0 to 4,095
curve base          12      no        drive target units
curve slope         13      yes       target change over one whole segment
target              12      no        0 to 4,095
residual            18      yes       target units
drive code          6       no        0 to 63
==================  ======  ========  ========================================

Rounding is half-up everywhere: a value ``v`` divided by ``2^n`` is rounded
as ``floor((v + 2^(n-1)) / 2^n)``. Every stage after the phase saturates to
its output range.

3.2 Phase
---------

The phase sum is

    ``s = (beta * r - kx * x - ky * y) mod 2^20``

with the coordinates in units of 1/64 wavelength and the coefficients in units
of 2^-14 turn per wavelength, so that ``s`` is in units of 2^-20 turn. Only
the low 20 bits of each product are needed, because the sum wraps modulo one
turn. The phase is rounded half-up to 16 bits and wraps:

    ``phase = floor((s + 8) / 16) mod 2^16``

3.3 Cosine and depth
--------------------

The phase is folded into the first quadrant. Let ``q = phase[15:14]`` and
``p = phase[13:0]``.

    ``a = p`` when ``q`` is 0 or 2, and ``a = 16384 - p`` when ``q`` is 1 or 3

so ``a`` lies in 0 to 16,384. The cosine is negative in quadrants 1 and 2.

The quarter-wave table has 65 entries,

    ``T[i] = floor(2048 * cos(pi/2 * i/64) + 0.5)``, for ``i`` = 0 to 64,

so ``T[0]`` is 2,048 and ``T[64]`` is 0. The table is indexed by
``i = a[14:8]`` with the fraction ``f = a[7:0]``, and the two neighbouring
entries are interpolated:

    ``c = T[i] + floor(((T[j] - T[i]) * f + 128) / 256)``, with ``j = min(i + 1, 64)``

The depth is ``(1 + cos) / 2`` on 12 bits:

    ``depth = min(4095, 2048 + c)`` for a positive cosine,
    ``depth = 2048 - c`` for a negative one.

3.4 Response curve
------------------

Each tile holds two banks of ``SEGMENTS`` curve records. With
``F = 12 - log2(SEGMENTS)`` fraction bits (7 for 32 segments, 8 for 16), the
segment and fraction are

    ``k = depth >> F``, ``u = depth mod 2^F``

and the target is

    ``target = clamp(base[k] + floor((slope[k] * u + 2^(F-1)) / 2^F), 0, 4095)``

3.5 Quantizer
-------------

The quantizer adds the residual of the previous element of the same tile to
the target and rounds to a 6-bit code:

    ``v = target + e``
    ``code = min(63, floor((v + 32) / 64))``
    ``e' = v - 64 * code``

``e`` is taken as zero for the first element of a refresh. The residual never
falls below -32. It grows by at most 63 an element while the code is
saturated, so after the last of at most 2,048 elements of a refresh it is at
most 63 x 2,048 = 129,024, below 2^17, and an 18-bit signed register holds it
without saturation.

3.6 Curve blend
---------------

The curve SRAM holds 16 response curves, one for each temperature point. The
region temperature of a tile is an 8-bit value ``{t[7:4], w[3:0]}``: the
lower curve ``t0 = t[7:4]``, the upper curve ``t1 = min(t0 + 1, 15)`` and the
weight ``w`` in sixteenths. Each field (base and slope) of each segment is
blended as

    ``b = b0 + floor(((b1 - b0) * w + 8) / 16)``

which always lies between ``b0`` and ``b1``, so no saturation is needed.

4 Tile
======

4.1 Element pipeline
--------------------

Each tile takes one element per cycle and gives its drive code nine cycles
later. The stages are listed below.

=====  ================================================================
Stage  Work
=====  ================================================================
E0     input register at the west edge
E1     Booth recoding and first compression of the three products
E2     final compression, carry-propagate add, rounding to the phase
E3     quadrant fold, table read of two neighbouring entries
E4     interpolation multiply, depth offset, saturation to 12 bits
E5     segment select and read of the active curve bank
E6     slope times fraction plus base, rounding and saturation
E7     quantizer with the one-cycle residual loop
E8     output register at the east edge
=====  ================================================================

An element presented on ``elem_*`` with ``elem_valid`` high in cycle ``n``
gives ``drive_valid`` high with its code in cycle ``n + 9``.

``elem_first`` travels down the pipeline with its element. Three actions are
taken on it, each where its state is used:

* the active coefficients are loaded from the shadow set on the edge that
  registers ``elem_first`` into E0;
* an armed curve bank exchange is performed on the edge that registers
  ``elem_first`` into E4;
* the residual is taken as zero in the element's own E7 cycle.

4.2 Cascade
-----------

The cascade carries configuration only. A message is 72 bits with a valid.

=======  ================================
Bits     Field
=======  ================================
71:68    kind
67:64    hops, for unicast kinds
63:0     payload
=======  ================================

The message kinds are listed below.

=====  =======  =========  =====================================================
Kind   Name     Cast       Payload and effect
=====  =======  =========  =====================================================
1      COEF     broadcast  ``{16'b0, beta, kx, ky}``, written into the shadow
                           coefficient set
2      SEG      unicast    two segment records, written into the shadow bank
3      SWAP     broadcast  arms an exchange of the shadow and active banks
4      FENCE    broadcast  none; it returns from the last tile to the top
other  reserved broadcast  passed on unchanged, with no effect
=====  =======  =========  =====================================================

The SEG payload holds segments ``2p`` and ``2p + 1``:

=======  ===================================
Bits     Field
=======  ===================================
63:57    zero
56:44    slope of segment ``2p + 1``
43:32    base of segment ``2p + 1``
31:29    zero
28:25    pair index ``p``
24:12    slope of segment ``2p``
11:0     base of segment ``2p``
=======  ===================================

A pair index at or above ``SEGMENTS/2`` writes nothing.

A unicast message is taken by the tile at which its hop count arrives as
zero, and is not forwarded. Every other tile decrements the count and
forwards the message. The top sends a SEG for tile ``k`` with ``k`` hops.
Broadcast and reserved messages pass every tile unchanged, and each tile acts
on the broadcast kinds as they pass.

A hop takes exactly two cycles: ``casc_in_*`` is registered at the south edge
and ``casc_out_*`` is driven from a register at the north edge. A message
that enters tile 0 in cycle ``n`` leaves tile 11 in cycle ``n + 24``. A
message is decoded from the south register, so it takes effect in a tile on
the edge after the one that registers it there, the same edge that loads the
north register. Decoding from the register keeps the bank clock-gate enables
out of the cascade input budget.

5 Top
=====

5.1 Memories
------------

The memories are the kit's single-port macros, reached only through the
wrappers ``hpg_coord_ram`` and ``hpg_curve_ram``.

=============  ======================  =====  =========================================
Memory         Macro                   Count  Word
=============  ======================  =====  =========================================
Coordinate     ``fakeram7_2048x39``    12     ``{r[12:0], y[12:0], x[12:0]}``
Curve          ``fakeram_256x64``      1      ``{record 2p+1, record 2p}``
=============  ======================  =====  =========================================

Word ``16*t + p`` of the curve SRAM holds segments ``2p`` and ``2p + 1`` of
the curve at temperature point ``t``. A 32-bit segment record is
``{7'b0, slope[12:0], base[11:0]}``. With 16 segments, words ``16*t + 8`` to
``16*t + 15`` are not used.

5.2 Sequencing
--------------

A trigger starts a sweep that reads words 0 to ``N - 1`` of all twelve
coordinate SRAMs at once, one word a cycle, where ``N`` is the
elements-per-refresh register. Every tile receives element ``i`` in the same
cycle, with ``elem_first`` on element 0.

A trigger that arrives during a sweep is held, one deep, and the next sweep
follows without a gap. A trigger that arrives while one is already held is
counted as an overrun and otherwise ignored.

A beam commit sends COEF and then FENCE. A curve update sends the SEG
messages of all twelve tiles, then SWAP and then FENCE. SEG messages write
only shadow banks, so they may overlap a sweep.

One arbiter orders sweep starts against COEF and SWAP messages:

* A sweep starts only when the FENCE sent after the last COEF or SWAP has
  returned from tile 11.
* A COEF or SWAP is sent only when ``elem_first`` of the last sweep has left
  E7 in every tile and no sweep start is due in the same cycle.
* When a COEF or SWAP is waiting at the moment a sweep starts, no further
  sweep starts until that message has been sent and its FENCE has returned.
  Back-to-back refreshes therefore never block a commit or an update, and a
  commit takes effect at the latest in the second refresh that starts after
  it is accepted.
* The first SEG of a curve update waits while an exchange is armed in the
  tiles and not yet performed.
* A register access to a coordinate SRAM (read or write) waits for a cycle in
  which that SRAM is free. A pending access delays a held sweep by one cycle,
  so that the port is never starved by back-to-back refreshes. A refresh then
  takes at most ``N + 1`` cycles plus fill.

The fill from the cycle in which the trigger is sampled to the first drive
code is stated in section 6.

6 Timing of a refresh
=====================

The latency from the trigger to the first drive code is fixed by the RTL and
measured by the testbench. The workload run prints the cycles from the
sampled trigger to the last drive code of a full refresh on every tile, with
the limit of 2,112 cycles.

9 Size
======

The tile is estimated at 24,000 cells and the top's own logic at 15,000.
